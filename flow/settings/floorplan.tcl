# The outline, frozen with the RTL: a core of 3,220 sites by 966 rows. doc/plan.rst
# (Outline) derives it from the synthesized area at 46% starting utilization and an
# aspect ratio of 1.5. It stays fixed here, so that no later synthesis or ECO moves it.
set core_width 173.880
set core_height 260.820
# The die keeps the core's aspect ratio too: 1.08 um is 20 sites and 1.62 um is
# six rows, so both the core and the die are 1.5 times as tall as wide.
set core_margin_x 1.08
set core_margin_y 1.62

# macro keep-outs, in um
set macro_halo {1.08 1.08}
set pin_edge_clearance 6.0
set north_clearance 6.0
set rf_pin_strip 4.32

# line register files
set column_position 0.333
set column_channel 20.0
set band_gap 10.8
set column_south_space 10.0
set cache_channel 12.0
set remap_back_gap 2.16

# instance paths, with the line index as the first number in the path
set line_rf_pattern {*line_macro*}
set slice_rf_pattern {*slice_macro*}
set remap_pattern {*way*}
set cache_pattern {*}

# pins
set pin_depth 0.2
set pin_corner_clearance 2.0
