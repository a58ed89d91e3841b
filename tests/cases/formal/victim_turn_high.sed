s/victim_end_q <= 1'b0;/victim_end_q <= 1'b1;/
