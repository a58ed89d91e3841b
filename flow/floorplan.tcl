set flow_dir [file dirname [info script]]
source $flow_dir/read_libraries.tcl
source $flow_dir/settings/floorplan.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design $design_name

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# areas, for the report
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site != "NULL"} {
    break
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# The frozen outline must be whole sites and rows.
foreach {size step what} [list $core_width $site_width sites $core_height $row_height rows] {
  set count [expr {$size / $step}]
  if {abs($count - round($count)) > 1e-6} {
    error "the core's [expr {$what eq "sites" ? "width" : "height"}] $size um is not a whole number of $what of $step um"
  }
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] \
                [expr {$core_margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
source $flow_dir/read_constraints.tcl

# macros by master and instance path
proc find_macros {master_name pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [plain_name $inst]]} {
      set index 0
      regexp {\d+} [plain_name $inst] index
      lappend found [list $index $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

proc expect_count {role insts count} {
  if {[llength $insts] != $count} {
    error "floorplan: found [llength $insts] $role macros, expected $count"
  }
}

set line_rfs [find_macros fakeregfile_64x64 $line_rf_pattern]
set slice_rf [find_macros fakeregfile_64x64 $slice_rf_pattern]
set remaps [find_macros fakeram_256x64 $remap_pattern]
set cache [find_macros fakeram7_64x256 $cache_pattern]
expect_count line $line_rfs 10
expect_count slice $slice_rf 1
expect_count remap $remaps 4
expect_count cache $cache 1

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}
lassign [size_of [lindex $line_rfs 0]] rf_width rf_height
lassign [size_of [lindex $remaps 0]] remap_width remap_height
lassign [size_of $cache] cache_width cache_height
lassign $macro_halo halo_x halo_y

# A placement grid of 0.432 by 2.16 um keeps the sites, rows and M4/M5
# tracks of every macro pin in step.
set grid_x 0.432
set grid_y 2.16
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

set core_left $core_margin_x
set core_right [expr {$core_margin_x + $core_width}]
set row_top [expr {$core_margin_y + $core_height - $north_clearance}]

# north row: cache, then the four remap ways as two pairs facing each other
set remap_y [snap [expr {$row_top - $remap_height}] $grid_y]

# Buffer columns about a third of the core from the west edge, with the cache
# to the west of them and the slice register file on top of the west one.
set west_column_x [snap [expr {max($core_left + $column_position * $core_width, \
  $core_left + $pin_edge_clearance + $cache_width + $cache_channel)}] $grid_x]
set east_column_x [snap [expr {$west_column_x + $rf_width + $column_channel}] $grid_x]
set cache_x [snap [expr {$west_column_x - $cache_channel - $cache_width}] $grid_x]
set cache_y [snap [expr {$row_top - $cache_height}] $grid_y]

# Bands are spread as far as band_gap allows, so that horizontal routes and
# cells pass between the macros of a column.
set column_top [expr {$remap_y - 2 * $halo_y}]
for {set gap [snap $band_gap $grid_y]} {$gap >= 0} {set gap [expr {$gap - $grid_y}]} {
  set band_pitch [expr {ceil(($rf_height + $gap) / $grid_y - 1e-6) * $grid_y}]
  set column_y [expr {floor(min($column_top - 4 * $band_pitch - $rf_height, \
    $row_top - 5 * $band_pitch - $rf_height) / $grid_y) * $grid_y}]
  if {$column_y >= $core_margin_y + $column_south_space} {
    break
  }
}
if {$gap < 0} {
  error "floorplan: the buffer columns do not fit below the north row"
}

set remap_left [expr {$west_column_x + $rf_width + 2 * $halo_x}]
set remap_right [expr {$core_right - $pin_edge_clearance}]
set pair_channel [expr {($remap_right - $remap_left - 4 * $remap_width - $remap_back_gap) / 2}]
if {$pair_channel < 4.0} {
  error "floorplan: remap pin channels of [format %.2f $pair_channel] um are too narrow"
}

# line b of the west column and line b+5 of the east column share band b
set placements {}
for {set band 0} {$band < 5} {incr band} {
  set y [expr {$column_y + $band * $band_pitch}]
  lappend placements [lindex $line_rfs $band] $west_column_x $y R0
  lappend placements [lindex $line_rfs [expr {$band + 5}]] $east_column_x $y R0
}
lappend placements $slice_rf $west_column_x [expr {$column_y + 5 * $band_pitch}] R0
lappend placements $cache $cache_x $cache_y MY
set x $remap_left
foreach remap $remaps orient {MY R0 MY R0} {
  lappend placements $remap [snap $x $grid_x] $remap_y $orient
  if {$orient eq "MY"} {
    set x [expr {$x + $remap_width + $pair_channel}]
  } else {
    set x [expr {$x + $remap_width + $remap_back_gap}]
  }
}

foreach {inst x y orient} $placements {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# pins in the committed order, spread over the span of their macros
set macro_by_key [dict create slice $slice_rf cache $cache]
for {set line 0} {$line < 10} {incr line} {
  dict set macro_by_key line$line [lindex $line_rfs $line]
}

proc read_pin_order {path} {
  set sections {}
  set key {}
  set pins {}
  set in [open $path]
  while {[gets $in line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[string index $line 0] eq "@"} {
      if {$key ne ""} {
        lappend sections $key $pins
      }
      set key [string trim [string range $line 1 end]]
      set pins {}
    } else {
      lappend pins $line
    }
  }
  close $in
  if {$key ne ""} {
    lappend sections $key $pins
  }
  return $sections
}

proc macro_span {keys vertical} {
  global macro_by_key
  set low 1e9
  set high -1e9
  foreach key $keys {
    set box [[dict get $macro_by_key $key] getBBox]
    if {$vertical} {
      set low [expr {min($low, [um [$box yMin]])}]
      set high [expr {max($high, [um [$box yMax]])}]
    } else {
      set low [expr {min($low, [um [$box xMin]])}]
      set high [expr {max($high, [um [$box xMax]])}]
    }
  }
  return [list $low $high]
}

# the kit's tracks of each pin layer (y origin and pitch, x origin and pitch)
# and its wire width
set pin_tracks {
  M4 {0.012 0.048 0.009 0.036 0.024}
  M6 {0.016 0.064 0.012 0.048 0.032}
}

set placed_pins {}
foreach {edge vertical} {west 1 east 1 north 0} {
  set edge_length [expr {$vertical ? $die_height : $die_width}]
  set last $pin_corner_clearance
  set layer_index 0
  foreach {key pins} [read_pin_order $flow_dir/pins/$edge.txt] {
    switch -- $key {
      rest {
        set span [list $last [expr {$edge_length - $pin_corner_clearance}]]
      }
      edge {
        set span [list $pin_corner_clearance [expr {$edge_length - $pin_corner_clearance}]]
      }
      default {
        set span [macro_span $key $vertical]
      }
    }
    lassign $span low high
    set step [expr {($high - $low) / [llength $pins]}]
    set index 0
    foreach pin $pins {
      if {[$block findBTerm $pin] == "NULL"} {
        error "floorplan: pin $pin of flow/pins/$edge.txt is not a port"
      }
      set layer [lindex $pin_layers [expr {$layer_index % 2}]]
      incr layer_index
      lassign [dict get $pin_tracks $layer] y_origin y_pitch x_origin x_pitch width
      set position [expr {$low + ($index + 0.5) * $step}]
      incr index
      if {$vertical} {
        set position [expr {$y_origin + round(($position - $y_origin) / $y_pitch) * $y_pitch}]
        set x [expr {$edge eq "west" ? $pin_depth / 2 : $die_width - $pin_depth / 2}]
        place_pin -pin_name $pin -layer $layer -location [list $x $position] \
          -pin_size [list $pin_depth $width]
      } else {
        # M4 and M6 run east to west and take shapes only along their tracks,
        # so a north pin lies along the edge on the top track of its layer.
        set position [expr {$x_origin + round(($position - $x_origin) / $x_pitch) * $x_pitch}]
        set track [expr {$y_origin + floor(($die_height - $width / 2 - $y_origin) / $y_pitch + 1e-6) * $y_pitch}]
        place_pin -pin_name $pin -layer $layer -location [list $position $track] \
          -pin_size [list $pin_depth $width]
      }
      dict set placed_pins $pin $edge
    }
    set last $high
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && ![dict exists $placed_pins [$bterm getName]]} {
    error "floorplan: port [$bterm getName] is in no pin order file"
  }
}

# taps, also in the rows beside the macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

source $flow_dir/power_grid.tcl

# The macro halos are set only now, because the grid cuts its straps at them
# and would leave the last rail beside each macro without a via.
set halo_x_dbu [expr {round($halo_x * $dbu)}]
set halo_y_dbu [expr {round($halo_y * $dbu)}]
foreach {inst x y orient} $placements {
  odb::dbBox_create $inst $halo_x_dbu $halo_y_dbu $halo_x_dbu $halo_y_dbu
}

# pin-side strips of the register files
# Each register file brings about 200 pins to its west edge on 28 um. Global
# routing overflowed on M2 and M4 beside that edge, so global placement keeps a
# strip there free of cells to leave the pins their access tracks. The strip is
# soft because the taps in its rows are already fixed.
set pin_strip_dbu [expr {round($rf_pin_strip * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  set box [$inst getBBox]
  set strip [odb::dbBlockage_create $block [expr {[$box xMin] - $halo_x_dbu - $pin_strip_dbu}] \
    [$box yMin] [expr {[$box xMin] - $halo_x_dbu}] [$box yMax]]
  $strip setSoft
}

# report
set report [open $::env(PNR_REPORTS)/1_floorplan.rpt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um (%.1f um2), aspect %.4f" \
  $die_width $die_height $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {$core_height / $core_width}]]
puts $report [format "cells %.1f um2, macros %.1f um2, utilization %.2f%%" $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "remap pin channels %.2f um, band pitch %.2f um" $pair_channel $band_pitch]
foreach {inst x y orient} $placements {
  set box [$inst getBBox]
  puts $report [format "%-40s %-18s %8.3f %8.3f %s" [plain_name $inst] [[$inst getMaster] getName] \
    [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
}
close $report

write_db $::env(PNR_OUT).odb
write_def $::env(PNR_OUT).def
