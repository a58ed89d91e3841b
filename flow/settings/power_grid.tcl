set rail_width 0.018

# straps: sparse M5 over the cells, dense M5 over the macros, M8/M9 mesh
set m5_strap {width 0.12 spacing 0.072 pitch 10.8 offset 2.0}
set macro_m5_strap {width 0.12 spacing 0.072 pitch 1.08 offset 0.5}
set m8_strap {width 1.6 spacing 1.0 pitch 6.48 offset 3.0}
set m9_strap {width 1.6 spacing 1.0 pitch 12.96 offset 3.0}

# cut pitches that keep the stacked vias within the deck's spacing
set cut_pitch_m5_m8 {0.078 0.078}
set cut_pitch_m8_m9 {0.114 0.114}

# cut rows of each M5 to M8 stack in the core and over the register files
set stack_rows 2
set line_stack_rows 2
