# global routing capacity kept back per layer
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.1 M7 0.1}

# timing repair on global routes and on extracted wires, in ps
set groute_setup_margin 0
set groute_hold_margin 10
set route_setup_margin 0
set route_hold_margin 8

# detailed routing layers
# M1 takes only vias inside the cell pins, and M8 and M9 carry the supply mesh.
set route_bottom_layer M2
set route_top_layer M7
set pin_via_layer M1
