0,/\.SE(scan_en)/s//.SE(rst_n)/
