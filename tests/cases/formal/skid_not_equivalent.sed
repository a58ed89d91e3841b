s/(pop & valid1_q)/(1'b1 \& valid1_q)/
