source [file dirname [info script]]/settings/common.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Signal wires would hide the cells and macros, so only the clock tree's
# wires are drawn.
set block [ord::get_db_block]
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option [list "Misc/Scale bar" true]]

# The heat map takes the router's usage and capacity of each gcell, which a
# DEF does not carry, from the table that the global route stage writes.
if {[info exists ::env(IMAGE_GCELLS)]} {
  set tech [[ord::get_db] getTech]
  set in [open $::env(IMAGE_GCELLS)]
  zlib push gunzip $in
  set grid_x [lrange [gets $in] 1 end]
  set grid_y [lrange [gets $in] 1 end]
  set grid [$block getGCellGrid]
  if {$grid == "NULL"} {
    set grid [odb::dbGCellGrid_create $block]
  } else {
    $grid resetGrid
  }
  $grid addGridPatternX [lindex $grid_x 0] [llength $grid_x] [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  $grid addGridPatternY [lindex $grid_y 0] [llength $grid_y] [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
  while {[gets $in line] >= 0} {
    lassign $line layer x y capacity usage
    set layer [$tech findLayer $layer]
    $grid setCapacity $layer $x $y $capacity
    $grid setUsage $layer $x $y $usage
  }
  close $in
  lappend options -display_option [list "Heat Maps/Routing Congestion" true] \
    -display_option {Nets/Clock false}
}

set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
save_image -resolution [expr {$die_height / $::env(IMAGE_PIXELS)}] {*}$options $::env(IMAGE_PNG)
