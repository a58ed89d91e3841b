set place_density 0.5
set setup_margin 0
