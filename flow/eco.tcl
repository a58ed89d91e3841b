set flow_dir [file dirname [info script]]
source $flow_dir/read_libraries.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/eco.tcl
read_db $::env(PNR_IN).odb
set ::clock_tree_built 1
source $flow_dir/read_constraints.tcl

set stage [file tail $::env(PNR_OUT)]
set block [ord::get_db_block]

proc timing_state {} {
  global scan_enable_port
  set state [dict create \
    setup [expr {[sta::worst_slack -max]}] \
    hold [expr {[sta::worst_slack -min]}] \
    setup_ends [sta::endpoint_violation_count max] \
    hold_ends [sta::endpoint_violation_count min]]

  # Scan enable switches in shift mode, but the functional constraints hold it
  # constant, and a constant net gets no slew. Its buffer tree is checked with
  # scan enable free, as sign-off checks it.
  unset_case_analysis [get_ports $scan_enable_port]
  dict set state slew [sta::max_slew_violation_count]
  dict set state capacitance [sta::max_capacitance_violation_count]
  dict set state fanout [sta::max_fanout_violation_count]
  set_case_analysis 0 [get_ports $scan_enable_port]
  return $state
}

# master, location and orientation of every cell
proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# pins of every signal net
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Timing is read on the routed wires. Nets that the repair changes are then
# estimated from their global routes.
estimate_parasitics -global_routing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extract_options
set before [timing_state]
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end \
  > $::env(PNR_REPORTS)/${stage}_before.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -format end \
  >> $::env(PNR_REPORTS)/${stage}_before.rpt
set needs {}
if {[dict get $before slew] || [dict get $before capacitance] || [dict get $before fanout]} {
  lappend needs electrical
}
if {[dict get $before setup] < $eco_setup_margin} {
  lappend needs setup
}
if {[dict get $before hold] < $eco_hold_margin} {
  lappend needs hold
}
puts "eco: needs [expr {[llength $needs] ? [join $needs {, }] : {nothing}}]"

set cells_before [cell_state $block]
set touched {}
set route_args [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -via_in_pin_bottom_layer $pin_via_layer -via_in_pin_top_layer $pin_via_layer \
  -output_drc $::env(PNR_REPORTS)/${stage}_drc.rpt]

if {[llength $needs]} {
  set pins_before [net_pins $block]

  # repair
  global_route -start_incremental
  if {"electrical" in $needs} {
    unset_case_analysis [get_ports $scan_enable_port]
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    set_case_analysis 0 [get_ports $scan_enable_port]
  }
  if {"setup" in $needs} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {"hold" in $needs} {
    repair_hold -hold_margin $eco_hold_margin
  }

  # Cells that the repair left alone are locked while the new and resized
  # ones are legalized, so that only those move. Each gets its own status
  # back afterwards.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq $state} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # Every net that gained or lost a pin, or has a pin on a new, resized or
  # moved cell, loses its wires. The detailed router keeps the others.
  set cells_after [cell_state $block]
  set pins_after [net_pins $block]
  dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] 1
        }
      }
    }
  }
  dict for {name flag} $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets to route again"

  global_route -end_incremental -congestion_report_file $::env(PNR_REPORTS)/${stage}_congestion.rpt
  if {[dict size $touched]} {
    detailed_route {*}$route_args
  }
}

set antennas [check_antennas -report_file $::env(PNR_REPORTS)/${stage}_antenna.rpt]
set violations [expr {[dict size $touched] ? [detailed_route_num_drvs] : "not routed"}]

# wiring checks of the layout tool's own, kept with its files
set hook [file join $::env(PNR_HOOK_DIR) pnr_eco.tcl]
if {[file exists $hook]} {
  source $hook
}

write_db $::env(PNR_OUT).odb
write_def $::env(PNR_OUT).def

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extract_options
set after [timing_state]
source $flow_dir/report_timing.tcl
source $flow_dir/report_clock.tcl

# changed cells by kind
set cells_after [cell_state $block]
set changes [dict create]
dict for {name state} $cells_after {
  set master [lindex $state 0]
  if {![dict exists $cells_before $name]} {
    dict incr changes "added $master"
  } elseif {[lindex [dict get $cells_before $name] 0] ne $master} {
    dict incr changes "resized [lindex [dict get $cells_before $name] 0] to $master"
  } elseif {[dict get $cells_before $name] ne $state} {
    dict incr changes "moved $master"
  }
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    dict incr changes "removed [lindex $state 0]"
  }
}

set report [open $::env(PNR_REPORTS)/${stage}_eco.rpt w]
puts $report "needs [expr {[llength $needs] ? [join $needs {, }] : {nothing}}]"
puts $report [format "margins setup %.1f ps, hold %.1f ps" $eco_setup_margin $eco_hold_margin]
foreach key {setup hold} {
  puts $report [format "%s wns before %.1f ps, after %.1f ps" $key [dict get $before $key] [dict get $after $key]]
  puts $report [format "%s failing ends before %d, after %d" $key [dict get $before ${key}_ends] \
    [dict get $after ${key}_ends]]
}
foreach key {slew capacitance fanout} {
  puts $report [format "%s violations before %d, after %d" $key [dict get $before $key] [dict get $after $key]]
}
puts $report "cells before [dict size $cells_before], after [dict size $cells_after]"
foreach change [lsort [dict keys $changes]] {
  puts $report "  $change [dict get $changes $change]"
}
puts $report "nets routed again [dict size $touched]"
puts $report "router violations $violations"
puts $report "antenna violations $antennas"
if {[info exists wiring_faults]} {
  puts $report "wiring faults $wiring_faults"
}
close $report
