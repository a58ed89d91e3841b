set flow_dir [file dirname [info script]]
source $flow_dir/read_libraries.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/clock_arrival.tcl
source $flow_dir/settings/scan.tcl
source $flow_dir/scan_reorder.tcl
read_db $::env(PNR_IN).odb
source $flow_dir/read_constraints.tcl
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set db [ord::get_db]

# The tree builder would put the macros on a tree of their own and clock them
# far earlier than their flops. Their clock pins leave the net for the build.
set macro_clocks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] != "NULL"} {
      dict lappend macro_clocks [$inst getName] $iterm
      $iterm disconnect
    }
  }
}

# The registers behind the input ports ask for an earlier clock, which the
# tree builder builds into the tree as skew and then removes from them.
set input_ports [get_ports -filter "direction == input" {west_* east_*}]
set flop_names [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  if {[get_property $cell ref_name] ni $macro_masters} {
    dict set flop_names [get_full_name $cell] 1
  }
}
set input_register_clocks [dict create]
foreach pin [all_fanout -from $input_ports -endpoints_only -flat] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {[dict exists $flop_names $name] && ![dict exists $input_register_clocks $name]} {
    foreach cell_pin [get_pins -of_objects $cell] {
      if {[get_property $cell_pin lib_pin_name] eq "CLK"} {
        dict set input_register_clocks $name $cell_pin
      }
    }
  }
}
set input_register_pins [dict values $input_register_clocks]
puts "cts: [llength $input_register_pins] registers behind the input ports, clocked $input_register_lead ps early"
set_clock_latency [expr {-$input_register_lead}] $input_register_pins

# registers in front of the output ports
set output_ports [get_ports -filter "direction == output" {west_* east_*}]
set output_register_pins {}
foreach pin [all_fanin -to $output_ports -startpoints_only -flat] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {[dict exists $flop_names $name] && ![dict exists $input_register_clocks $name]} {
    foreach cell_pin [get_pins -of_objects $cell] {
      if {[get_property $cell_pin lib_pin_name] eq "CLK"} {
        lappend output_register_pins $cell_pin
      }
    }
  }
}

estimate_parasitics -placement
clock_tree_synthesis -max_skew $clock_max_skew {*}$cts_options

# tree nets that no clock gate follows, with the driver of each
proc ungated_tree_nets {root_net} {
  set found {}
  set queue [list $root_net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
    if {$driver ne ""} {
      lappend found $net $driver
    }
  }
  return $found
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  return {}
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

set clock_net [[$block findBTerm [get_name [get_ports clk]]] getNet]
set tree_nets [ungated_tree_nets $clock_net]

# arrival at each tree net, at its driver's output
proc net_arrivals {tree_nets} {
  set arrivals [dict create]
  foreach {net driver} $tree_nets {
    set time [clock_arrival [get_pins [[output_iterm $driver] getName]] slow]
    if {$time ne ""} {
      dict set arrivals $net $time
    }
  }
  return $arrivals
}

# the tree net near a pin whose arrival plus a delay comes nearest a target
proc best_feed {tree_nets arrivals x y delay target} {
  global macro_feed_radius macro_feed_weight
  set radius [expr {$macro_feed_radius * 1000}]
  set best {}
  set best_cost 1e18
  foreach {net driver} $tree_nets {
    if {![dict exists $arrivals $net] || [string match clkbuf_macro_* [$driver getName]]} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance > $radius} {
      continue
    }
    set cost [expr {abs([dict get $arrivals $net] + $delay - $target) + $macro_feed_weight * $distance / 1000.0}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

# Each macro gets a strong buffer of its own at its clock pin. Its feed is the
# tree net, free of clock gates and near the pin, from which the macro's clock
# comes nearest the mean arrival at the flops. The buffer's own delay is
# guessed first and measured in the later rounds.
set flop_pins [flop_clock_pins]
set buffer_master [$db findMaster $macro_clock_buffer]
set macro_buffers [dict create]
estimate_parasitics -placement
set target [mean_arrival $flop_pins slow]
set arrivals [net_arrivals $tree_nets]
dict for {macro_name iterms} $macro_clocks {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set feed [best_feed $tree_nets $arrivals $x $y $macro_buffer_delay $target]
  if {$feed eq ""} {
    error "cts: no tree net within $macro_feed_radius um of $macro_name"
  }
  set name [string map {\\ {} . _ \[ _ \] _} $macro_name]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$name]
  set output [odb::dbNet_create $block clk_macro_$name]
  $output setSigType CLOCK
  [input_iterm $buffer] connect $feed
  [output_iterm $buffer] connect $output
  foreach iterm $iterms {
    $iterm connect $output
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  dict set macro_buffers $macro_name $buffer
}
detailed_placement

for {set round 0} {$round < $macro_clock_rounds} {incr round} {
  estimate_parasitics -placement
  set target [mean_arrival $flop_pins slow]
  set arrivals [net_arrivals $tree_nets]
  set moved 0
  dict for {macro_name buffer} $macro_buffers {
    set iterm [lindex [dict get $macro_clocks $macro_name] 0]
    set arrival [clock_arrival [get_pins [$iterm getName]] slow]
    set feed [[input_iterm $buffer] getNet]
    set delay [expr {$arrival - [dict get $arrivals $feed]}]
    puts [format "cts: %s clocked %+.1f ps from the flops, %.1f ps behind its feed" $macro_name \
      [expr {$arrival - $target}] $delay]
    lassign [$iterm getAvgXY] found x y
    set better [best_feed $tree_nets $arrivals $x $y $delay $target]
    if {$better ne "" && $better ne $feed && abs($arrival - $target) > $macro_clock_tolerance} {
      [input_iterm $buffer] disconnect
      [input_iterm $buffer] connect $better
      incr moved
    }
  }
  if {!$moved} {
    break
  }
  detailed_placement
}
global_connect

# port budgets now count from the tree
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
set_wire_rc -clock -layer $clock_wire_layer

# The layout tool can even out the tree with the macros on it. Steps of its
# own stay with the tool's files.
estimate_parasitics -placement
set hook [file join $::env(PNR_HOOK_DIR) pnr_cts.tcl]
if {[file exists $hook]} {
  source $hook
}
# The clock check bounds every port register to 47.05 ps of the mean. A port
# register that the tree clocks far from its aim moves onto the ungated tree
# net near it whose arrival comes nearest that aim.
proc move_port_register {pin aim tree_nets arrivals} {
  set arrival [clock_arrival $pin slow]
  if {$arrival eq ""} {
    return 0
  }
  if {abs($arrival - $aim) <= $::port_clock_tolerance} {
    return 0
  }
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {![dict exists $arrivals $net]} {
    puts [format "cts: %s clocked %+.1f ps from its aim behind a clock gate, left" $name [expr {$arrival - $aim}]]
    return 0
  }
  lassign [$iterm getAvgXY] found x y
  set feed [best_feed $tree_nets $arrivals $x $y [expr {$arrival - [dict get $arrivals $net]}] $aim]
  if {$feed eq "" || $feed eq $net} {
    return 0
  }
  $iterm disconnect
  $iterm connect $feed
  puts [format "cts: %s clocked %+.1f ps from its aim, moved to %s" $name [expr {$arrival - $aim}] [$feed getName]]
  return 1
}

estimate_parasitics -placement
set tree_nets [ungated_tree_nets $clock_net]
set arrivals [net_arrivals $tree_nets]
set target [mean_arrival $flop_pins slow]
set moved 0
foreach pin $input_register_pins {
  incr moved [move_port_register $pin [expr {$target - $input_register_lead}] $tree_nets $arrivals]
}
foreach pin $output_register_pins {
  incr moved [move_port_register $pin $target $tree_nets $arrivals]
}
puts "cts: $moved port registers moved onto another tree net"

# Scan chains in the order of the tree's leaves, once the tree is evened
# out, so that setup and hold repair see the final links.
set reorder [reorder_scan_chains $block $chain_count $scan_in_port $scan_out_port \
  $::env(PNR_REPORTS)/scan_chains_cts.rpt $scan_reorder_span]
puts [format "cts: scan chains in leaf order, %d SI pins moved, links across leaves %d before and %d after" \
  [dict get $reorder moved] [dict get $reorder before] [dict get $reorder after]]
puts [format "cts: scan links %.0f um long before and %.0f um after, the longest %.1f um and %.1f um" \
  [dict get $reorder before_length] [dict get $reorder after_length] [dict get $reorder before_longest] \
  [dict get $reorder after_longest]]

estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin

estimate_parasitics -placement
repair_hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose
global_connect

write_db $::env(PNR_OUT).odb
write_def $::env(PNR_OUT).def

estimate_parasitics -placement
source $flow_dir/report_timing.tcl
source $flow_dir/report_clock.tcl
