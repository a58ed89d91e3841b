# the shift constraints with scan_en held at 0, as in mode func
s/^set_case_analysis 1 \[get_ports {\{0,1\}scan_en}\{0,1\}\]/set_case_analysis 0 [get_ports {scan_en}]/
