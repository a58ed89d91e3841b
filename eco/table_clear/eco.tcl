set flow_dir flow
source $flow_dir/read_libraries.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/eco.tcl
source $flow_dir/settings/scan.tcl
source $flow_dir/settings/finish.tcl
source $flow_dir/scan_reorder.tcl
read_db $::env(PNR_IN).odb
set ::clock_tree_built 1
source $flow_dir/read_constraints.tcl
source $::env(ECO_PATCH)

set stage [file tail $::env(PNR_OUT)]
set reports $::env(PNR_REPORTS)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# The patch names nets as they are written in Verilog; the database keeps
# hierarchy separators and bus brackets of flattened names escaped.
proc find_net {block name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net != "NULL"} {
      return $net
    }
  }
  error "eco: no net $name"
}

proc find_inst {block name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst != "NULL"} {
      return $inst
    }
  }
  error "eco: no cell $name"
}

proc timing_state {} {
  return [dict create \
    setup [expr {[sta::worst_slack -max]}] \
    hold [expr {[sta::worst_slack -min]}] \
    setup_ends [sta::endpoint_violation_count max] \
    hold_ends [sta::endpoint_violation_count min] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
}

# fill comes out first, and goes back once the patch is routed
remove_fillers
set cells_before [cell_state $block]
set pins_before [net_pins $block]

estimate_parasitics -global_routing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extract_options
set before [timing_state]
global_route -start_incremental

# new nets and cells
set created {}
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
foreach item $eco_cells {
  lassign $item name master_name source pins
  set master [$db findMaster $master_name]
  if {$master == "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [find_net $block $net]
  }
  lappend created $inst
}

# New logic reads an input port through a buffer of its own, as the other
# logic does behind its port buffers and hold cells.
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set port_loads [dict create]
foreach inst $created {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$iterm isInputSignal] && [llength [$net getBTerms]]} {
      dict lappend port_loads [$net getName] $iterm
    }
  }
}
set index 0
dict for {port_net iterms} $port_loads {
  set buffered [odb::dbNet_create $block eco_clear_port_net_$index]
  set buffer [odb::dbInst_create $block $port_buffer_master eco_clear_port_buffer_$index]
  [$buffer findITerm A] connect [$block findNet $port_net]
  [$buffer findITerm Y] connect $buffered
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $buffered
  }
  lappend created $buffer
  incr index
}

# Added registers take the scan twin of their flop. Clock, scan enable and
# chain place come once they are placed.
set added_flops {}
foreach item $eco_flops {
  lassign $item name master_name d_net q_pin q_net references
  if {![regexp {^DFF([HL])QN(x\d+)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix] || $q_pin ne "QN"} {
    error "eco: no scan twin with QN for $master_name"
  }
  set flop [odb::dbInst_create $block [$db findMaster SDF${edge}${drive}_$suffix] $name]
  [$flop findITerm D] connect [find_net $block $d_net]
  [$flop findITerm QN] connect [find_net $block $q_net]
  lappend created $flop
  lappend added_flops [list $flop $references]
}

# changed registers take their new data
set old_nets {}
foreach item $eco_reconnect {
  lassign $item inst_name pin net
  set iterm [[find_inst $block $inst_name] findITerm $pin]
  lappend old_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [find_net $block $net]
}

# Logic that drove only the old data inputs goes, back to the first cell
# with another load.
set removed {}
while {[llength $old_nets]} {
  set net [$block findNet [lindex $old_nets 0]]
  set old_nets [lrange $old_nets 1 end]
  if {$net == "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq "" || [regexp {^(SDF|DFF|ICG|TIE|DLL|DHL|fake)} [[$driver getMaster] getName]]} {
    continue
  }
  set other_load 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [$iterm getNet] ne $net
        && [llength [[$iterm getNet] getITerms]] > 1} {
      set other_load 1
    }
  }
  if {$other_load} {
    continue
  }
  lappend removed [$driver getName]
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    $iterm disconnect
    if {$pin_net != "NULL" && [$pin_net getSigType] ni {POWER GROUND}} {
      if {[llength [$pin_net getITerms]] == 0 && [llength [$pin_net getBTerms]] == 0} {
        odb::dbNet_destroy $pin_net
      } else {
        lappend old_nets [$pin_net getName]
      }
    }
  }
  odb::dbInst_destroy $driver
}
puts "eco: [llength $created] cells added, [llength $removed] removed"

# New cells are placed where the nets they meet pull them: each goes to the
# mean of the centres of those nets' other pins, cells already placed and
# ports included, over rounds until the positions settle. The legalizer then
# moves only new cells.
proc pin_point {iterm_or_bterm kind} {
  if {$kind eq "cell"} {
    return [[$iterm_or_bterm getInst] getLocation]
  }
  set box [lindex [[lindex [$iterm_or_bterm getBPins] 0] getBoxes] 0]
  return [list [$box xMin] [$box yMin]]
}

set new_cells [dict create]
foreach inst $created {
  dict set new_cells [$inst getName] 1
}
set position [dict create]
foreach inst $created {
  dict set position [$inst getName] {}
}
for {set round 0} {$round < 40} {incr round} {
  set moved 0
  foreach inst $created {
    set name [$inst getName]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$iterm getMTerm] eq ""} {
        continue
      }
      if {[[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      set xs {}
      set ys {}
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} {
          continue
        }
        set cell_name [$cell getName]
        if {[dict exists $new_cells $cell_name]} {
          set point [dict get $position $cell_name]
          if {$point eq {}} {
            continue
          }
        } else {
          set point [$cell getLocation]
        }
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
      }
      foreach bterm [$net getBTerms] {
        set point [pin_point $bterm port]
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
      }
      if {[llength $xs]} {
        set sum_x [expr {$sum_x + [tcl::mathop::+ {*}$xs] / double([llength $xs])}]
        set sum_y [expr {$sum_y + [tcl::mathop::+ {*}$ys] / double([llength $ys])}]
        incr count
      }
    }
    if {$count} {
      set point [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
      if {$point ne [dict get $position $name]} {
        incr moved
      }
      dict set position $name $point
    }
  }
  if {$moved == 0} {
    break
  }
}
foreach inst $created {
  set point [dict get $position [$inst getName]]
  if {$point eq {}} {
    error "eco: [$inst getName] meets no placed cell"
  }
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
}

# Each added register takes the clock and scan enable of the nearest
# candidate in one of the shortest chains, and the chain place just ahead of
# it, so that no lockup latch is needed and the chains stay balanced.
set chain_of [dict create]
set chain_length [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops 0
  foreach inst [scan_reorder_follow $block "$scan_in_port\[$chain\]"] {
    if {[scan_reorder_edge $inst] ne "latch"} {
      dict set chain_of [$inst getName] $chain
      incr flops
    }
  }
  dict set chain_length $chain $flops
}
foreach item $added_flops {
  lassign $item flop references
  set shortest [tcl::mathfunc::min {*}[dict values $chain_length]]
  set best {}
  set best_distance 0
  foreach reference_name $references {
    set reference [find_inst $block $reference_name]
    set chain [dict get $chain_of [$reference getName]]
    if {[dict get $chain_length $chain] != $shortest} {
      continue
    }
    set distance [scan_reorder_distance $reference $flop]
    if {$best eq {} || $distance < $best_distance} {
      set best $reference
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "eco: no register to share its clock with [$flop getName] in a shortest chain"
  }
  foreach pin {CLK SE} {
    [$flop findITerm $pin] connect [[$best findITerm $pin] getNet]
  }
  set chain_in [[$best findITerm SI] getNet]
  [$best findITerm SI] disconnect
  [$flop findITerm SI] connect $chain_in
  [$best findITerm SI] connect [[$flop findITerm QN] getNet]
  dict incr chain_length [dict get $chain_of [$best getName]]
  puts "eco: [$flop getName] joins chain [dict get $chain_of [$best getName]] ahead of [$best getName], [format %.1f $best_distance] um away"
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $created $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set created [lmap inst $created {$inst getName}]

# Each round legalizes the new and changed cells with all others locked, takes
# the wires off every net that gained or lost a pin or meets a new, resized
# or moved cell, and routes them again. The router keeps the other wires.
proc route_round {block cells_before pins_before route_args} {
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

  set touched [dict create]
  dict for {name pins} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  dict for {name state} [cell_state $block] {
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
  global_route -end_incremental
  detailed_route {*}$route_args
  return [dict size $touched]
}

set route_args [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -via_in_pin_bottom_layer $pin_via_layer -via_in_pin_top_layer $pin_via_layer \
  -output_drc $reports/${stage}_drc.rpt]

# the patch routed, and its timing read on extracted wires
set patch_nets [route_round $block $cells_before $pins_before $route_args]
estimate_parasitics -global_routing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extract_options
set after_patch [timing_state]
report_checks -path_delay max -corner slow -through [get_cells $created] \
  -group_path_count 5 -format full_clock_expanded > $reports/${stage}_new_logic_before_repair.rpt
report_checks -path_delay min -corner fast -through [get_cells $created] \
  -group_path_count 5 -format full_clock_expanded >> $reports/${stage}_new_logic_before_repair.rpt

# Repair runs inside a second incremental global route, ahead of its detailed
# route, so that every cell it adds is routed. Hold is repaired to a margin
# just under zero: from zero up the repair also pads every endpoint that meets
# hold narrowly, over a thousand in r8, which met hold at sign-off without
# them.
set patch_hold_margin -0.01
set needs {}
if {[dict get $after_patch slew] || [dict get $after_patch capacitance] || [dict get $after_patch fanout]} {
  lappend needs electrical
}
if {[dict get $after_patch setup] < $eco_setup_margin} {
  lappend needs setup
}
if {[dict get $after_patch hold] < $patch_hold_margin} {
  lappend needs hold
}
puts "eco: repair needs [expr {[llength $needs] ? [join $needs {, }] : {nothing}}]"
set repair_nets 0
if {[llength $needs]} {
  set repair_cells [cell_state $block]
  set repair_pins [net_pins $block]
  global_route -start_incremental
  if {"electrical" in $needs} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  }
  if {"setup" in $needs} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {"hold" in $needs} {
    repair_hold -hold_margin $patch_hold_margin
  }
  set repair_nets [route_round $block $repair_cells $repair_pins $route_args]
}
set cells_after [cell_state $block]
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/${stage}_antenna.rpt]

# wiring checks of the layout tool's own
set hook [file join $::env(PNR_HOOK_DIR) pnr_eco.tcl]
if {[file exists $hook]} {
  source $hook
}

# scan chains as they now run
set chain_report [open $reports/scan_chains_cts.rpt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [scan_reorder_follow $block "$scan_in_port\[$chain\]"]
  set flops [lmap inst $order {expr {[scan_reorder_edge $inst] eq "latch" ? [continue] : $inst}}]
  puts $chain_report "chain $chain $scan_in_port\[$chain\] $scan_out_port\[$chain\] length [llength $flops] lockups [expr {[llength $order] - [llength $flops]}]"
  foreach inst $flops {
    puts $chain_report "  [string map {\\ {}} [$inst getName]]"
  }
}
close $chain_report

# fill, supplies and the final files
filler_placement $filler_masters
global_connect
check_placement -verbose
write_db $::env(PNR_OUT).odb
write_def $::env(PNR_OUT).def
write_verilog $::env(PNR_OUT).v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(PNR_OUT).spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(PNR_OUT).spef
}
set after [timing_state]
source $flow_dir/report_timing.tcl
source $flow_dir/report_clock.tcl

# the worst paths through the new logic, at both corners
set through [lmap name $created {expr {[$block findInst $name] == "NULL" ? [continue] : $name}}]
set paths [open $reports/${stage}_new_logic.rpt w]
close $paths
foreach corner {slow fast} delay {max min} {
  report_checks -path_delay $delay -corner $corner -through [get_cells $through] -group_path_count 5 \
    -format full_clock_expanded >> $reports/${stage}_new_logic.rpt
}

# changed cells by kind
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

set report [open $reports/${stage}_eco.rpt w]
puts $report "needs [expr {[llength $needs] ? [join $needs {, }] : {nothing}}]"
puts $report [format "margins setup %.1f ps, hold %.2f ps" $eco_setup_margin $patch_hold_margin]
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
puts $report "nets routed again [expr {$patch_nets + $repair_nets}]"
puts $report "router violations $violations"
puts $report "antenna violations $antennas"
if {[info exists wiring_faults]} {
  puts $report "wiring faults $wiring_faults"
}
close $report

# the patch itself, and the timing once it was routed
set report [open $reports/${stage}_patch.rpt w]
puts $report "patch cells [llength $eco_cells], added registers [llength $eco_flops], removed cells [llength $removed]"
foreach key {setup hold} {
  puts $report [format "%s wns after the routed patch %.1f ps, %d failing ends" $key \
    [dict get $after_patch $key] [dict get $after_patch ${key}_ends]]
}
puts $report "nets routed for the patch $patch_nets, for the repair $repair_nets"
puts $report "added: [lsort $created]"
puts $report "removed: [lsort $removed]"
close $report
