s/(push & ~valid0_q)/(1'b1 \& ~valid0_q)/
