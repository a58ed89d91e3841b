set place_density 0.5
set setup_margin 0

# tied pins that share one tie cell: at most this many, within a square of
# this many um
set tie_share_fanout 8
set tie_share_span 10
