set flow_dir [file dirname [info script]]
source $flow_dir/read_libraries.tcl
source $flow_dir/settings/scan.tcl
read_db $::env(PNR_IN).odb
source $flow_dir/read_constraints.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# first placement, only to find where the flops lie
global_placement -density $stitch_density

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_synchronizer {inst} {
  global synchronizer_pattern
  return [string match $synchronizer_pattern [string map {\\ {}} [$inst getName]]]
}

set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^SDF([HL])x} $master_name -> edge]} {
    lassign [center $inst] x y
    lappend flops [list $inst $x $y $edge [is_synchronizer $inst]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan_stitch: $flop_count scan flops for $chain_count chains"
}

# Chain i takes strip i of the flops from west to east. It runs south along the
# strip's west half and back north along its east half, so that both of its
# ports lie on the north edge.
set flops [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 2 [lrange $strip $half end]]
  set order [concat $down $up]

  # falling-edge flops first, so that the chain changes edge at most once
  set falling {}
  set rising {}
  foreach flop $order {
    if {[lindex $flop 3] eq "L"} {
      lappend falling $flop
    } else {
      lappend rising $flop
    }
  }
  set order [concat $falling $rising]

  # move a synchronizer stage away from the end of the chain
  set end [expr {[llength $order] - 1}]
  if {[lindex $order $end 4]} {
    for {set k [expr {$end - 1}]} {$k >= 0} {incr k -1} {
      if {![lindex $order $k 4]} {
        set moved [lindex $order $end]
        set order [lreplace $order $end $end [lindex $order $k]]
        set order [lreplace $order $k $k $moved]
        break
      }
    }
  }
  lappend chains $order
}

set buffer [$db findMaster $scan_out_buffer]
set lockup_after [dict create]
foreach {edge master_name} $lockup_masters {
  dict set lockup_after $edge [$db findMaster $master_name]
}

set report [open $::env(PNR_REPORTS)/scan_chains.rpt w]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set previous_net [port_net "$scan_in_port\[$chain\]"]
  set previous_edge {}
  set previous_inst {}
  set chain_lockups 0
  foreach flop $order {
    lassign $flop inst x y edge
    if {$previous_edge ne "" && $edge ne $previous_edge} {
      # A lockup latch holds the bit for half a cycle where the edge changes.
      set latch [odb::dbInst_create $block [dict get $lockup_after $previous_edge] \
        scan_lockup_${chain}_$chain_lockups]
      set latched [odb::dbNet_create $block scan_lockup_${chain}_${chain_lockups}_q]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm Q] connect $latched
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      set previous_net $latched
      incr chain_lockups
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net == "NULL"} {
      set previous_net [odb::dbNet_create $block scan_chain_${chain}_[llength [$block getNets]]]
      [$inst findITerm QN] connect $previous_net
    }
    set previous_edge $edge
    set previous_inst $inst
  }

  # the scan output takes a buffer of its own in place of its tie
  set out_net [port_net "$scan_out_port\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set still_used 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] != "NULL"} {
          set still_used 1
        }
      }
      if {!$still_used} {
        foreach other [$driver getITerms] {
          $other disconnect
        }
        odb::dbInst_destroy $driver
      }
    }
  }
  set out_buffer [odb::dbInst_create $block $buffer scan_out_buffer_$chain]
  [$out_buffer findITerm A] connect $previous_net
  [$out_buffer findITerm Y] connect $out_net
  $out_buffer setLocation {*}[$previous_inst getLocation]
  $out_buffer setPlacementStatus PLACED

  incr lockups $chain_lockups
  puts $report "chain $chain $scan_in_port\[$chain\] $scan_out_port\[$chain\] length [llength $order] lockups $chain_lockups"
  foreach flop $order {
    puts $report "  [string map {\\ {}} [[lindex $flop 0] getName]]"
  }
}
close $report
global_connect

foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

write_db $::env(PNR_OUT).odb
write_def $::env(PNR_OUT).def
