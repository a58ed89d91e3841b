# Repair margins on extracted wires, in ps. Both stay below the slack of a
# layout that meets sign-off, so that such a layout passes through unchanged.
set eco_setup_margin 5
set eco_hold_margin 5

# share of each slew and capacitance limit kept in hand, in percent
set eco_slew_margin 0
set eco_cap_margin 0
