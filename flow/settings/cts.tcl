# estimate clock wires on M5, whose resistance the platform's default overstates
set clock_wire_layer M5

# skew bound of the whole tree, in ps
set clock_max_skew 40

# macro clock pins hang on the register tree after it is built
set macro_clock_pins {clk rclk wclk}

# timing repair after the tree, in ps
set cts_setup_margin 0
set cts_hold_margin 12

# each macro's own clock buffer, its first delay guess and the tolerance on its
# arrival against the flops, in ps
set macro_clock_buffer BUFx16f_ASAP7_75t_R
set macro_buffer_delay 45
set macro_clock_tolerance 10
set macro_clock_rounds 3

# reach of the tree nets that may feed it, in um, and the ps counted against
# each um of distance
set macro_feed_radius 60
set macro_feed_weight 0.2

# The registers behind the input ports are clocked this much before the
# tree's mean arrival at the slow corner, so that the 0 ps minimum input
# delay, which counts from that mean, leaves them hold slack. The clock
# check keeps every port register within 47.05 ps (5% of the period) of
# the mean at each corner.
set input_register_lead 30

# how far a port register may be clocked from its aim before it moves to
# another tree net, in ps at the slow corner
set port_clock_tolerance 20
