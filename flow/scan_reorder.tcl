# Scan chains in clock-tree order.
#
# The stitch stage links the flops of a chain by location, before the clock
# tree exists. Where two linked flops hang on different leaves of the tree,
# the capturing flop may be clocked later than the launching one, and the
# short scan path from QN to SI then misses hold in both modes. Once the tree
# is built, each chain keeps its flops, its first and last flop and every
# change of clock edge, and its inner flops are put in order leaf by leaf:
# the flops of one leaf follow each other in their stitched order, and the
# leaves follow the mean stitched place of their flops. Only the SI pins of
# the inner flops change nets.

proc scan_reorder_is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc scan_reorder_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# the scan steps that a net reaches through buffers and pairs of inverters:
# SI pins of scan flops and D pins of lockup latches
proc scan_reorder_steps {net} {
  set steps {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [regexp {^(DLL|DHL)} $master])} {
        if {$parity} {
          error "scan_reorder: [$inst getName] takes the inverse of its chain"
        }
        lappend steps $inst
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set out [$inst findITerm Y]
        if {$out != "NULL" && [$out getNet] != "NULL"} {
          lappend queue [list [$out getNet] [expr {[regexp {^(INV|CKINV)} $master] ? !$parity : $parity}]]
        }
      }
    }
  }
  return $steps
}

# the flops and lockup latches of a chain in shift order, from its scan input
proc scan_reorder_follow {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
    error "scan_reorder: no net at $port_name"
  }
  set order {}
  set seen [dict create]
  set net [$bterm getNet]
  while {1} {
    set steps [scan_reorder_steps $net]
    if {[llength $steps] == 0} {
      break
    }
    if {[llength $steps] > 1} {
      error "scan_reorder: a net of the chain from $port_name reaches [llength $steps] scan steps"
    }
    set inst [lindex $steps 0]
    if {[dict exists $seen [$inst getName]]} {
      error "scan_reorder: the chain from $port_name loops at [$inst getName]"
    }
    dict set seen [$inst getName] 1
    lappend order $inst
    set out [$inst findITerm [expr {[scan_reorder_edge $inst] eq "latch" ? "Q" : "QN"}]]
    if {[$out getNet] == "NULL"} {
      break
    }
    set net [$out getNet]
  }
  return $order
}

# distance between two cells, in um
proc scan_reorder_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  set dbu [[[$a getBlock] getTech] getDbUnitsPerMicron]
  return [expr {double(abs($ax - $bx) + abs($ay - $by)) / $dbu}]
}

proc scan_reorder_edge {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF([HL])} $master -> edge]} {
    return $edge
  }
  return latch
}

# Returns a dict with the count of chains, inner flops, links that change leaf
# before and after, and writes the new chain report.
proc reorder_scan_chains {block chain_count scan_in_port scan_out_port report_path span} {
  set before_changes 0
  set after_changes 0
  set before_length 0.0
  set after_length 0.0
  set before_longest 0.0
  set after_longest 0.0
  set moved 0
  set report [open $report_path w]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [scan_reorder_follow $block "$scan_in_port\[$chain\]"]
    set flop_total [llength [lsearch -all -not -exact [lmap inst $order {scan_reorder_edge $inst}] latch]]
    # runs of one clock edge, split at the lockup latches
    set runs {}
    set run {}
    set run_edge {}
    foreach inst $order {
      set edge [scan_reorder_edge $inst]
      if {$edge eq "latch" || ($run_edge ne "" && $edge ne $run_edge)} {
        if {[llength $run]} {
          lappend runs $run
        }
        set run {}
        set run_edge {}
        if {$edge eq "latch"} {
          continue
        }
      }
      lappend run $inst
      set run_edge $edge
    }
    if {[llength $run]} {
      lappend runs $run
    }

    set new_order {}
    foreach run $runs {
      set count [llength $run]
      set leaf_of [dict create]
      foreach inst $run {
        set clock_net [[$inst findITerm CLK] getNet]
        dict set leaf_of $inst [expr {$clock_net == "NULL" ? "none" : [$clock_net getName]}]
      }
      for {set k 1} {$k < $count} {incr k} {
        if {[dict get $leaf_of [lindex $run $k]] ne [dict get $leaf_of [lindex $run [expr {$k - 1}]]]} {
          incr before_changes
        }
        set length [scan_reorder_distance [lindex $run $k] [lindex $run [expr {$k - 1}]]]
        set before_length [expr {$before_length + $length}]
        set before_longest [expr {max($before_longest, $length)}]
      }
      if {$count <= 3} {
        lappend new_order {*}$run
        continue
      }
      set first [lindex $run 0]
      set last [lindex $run end]
      # Inner flops by leaf, a leaf split where two of its flops that follow
      # each other in the stitched order lie far apart. A group is visited
      # where the stitched order first reaches it, so that the chain keeps
      # the stitched path.
      set members [dict create]
      for {set k 1} {$k < $count - 1} {incr k} {
        dict lappend members [dict get $leaf_of [lindex $run $k]] $k
      }
      set groups {}
      dict for {leaf ks} $members {
        set group [list [lindex $ks 0]]
        foreach k [lrange $ks 1 end] {
          if {[scan_reorder_distance [lindex $run $k] [lindex $run [lindex $group end]]] > $span} {
            lappend groups $group
            set group {}
          }
          lappend group $k
        }
        lappend groups $group
      }
      set inner {}
      foreach group [lsort -integer -index 0 $groups] {
        foreach k $group {
          lappend inner [lindex $run $k]
        }
      }
      set reordered [concat [list $first] $inner [list $last]]
      for {set k 1} {$k < $count} {incr k} {
        if {[dict get $leaf_of [lindex $reordered $k]] ne [dict get $leaf_of [lindex $reordered [expr {$k - 1}]]]} {
          incr after_changes
        }
        set length [scan_reorder_distance [lindex $reordered $k] [lindex $reordered [expr {$k - 1}]]]
        set after_length [expr {$after_length + $length}]
        set after_longest [expr {max($after_longest, $length)}]
      }
      # the SI pin of each inner flop and of the last one takes the QN net of
      # the flop before it; the first flop keeps its source
      for {set k 1} {$k < $count} {incr k} {
        set inst [lindex $reordered $k]
        set previous [lindex $reordered [expr {$k - 1}]]
        set source [[$previous findITerm QN] getNet]
        set si [$inst findITerm SI]
        if {[$si getNet] != $source} {
          # buffers between two stitched flops lose their load and go
          set old [$si getNet]
          $si disconnect
          $si connect $source
          incr moved
          scan_reorder_sweep $block $old
        }
      }
      lappend new_order {*}$reordered
    }
    set found [scan_reorder_follow $block "$scan_in_port\[$chain\]"]
    set found_total [llength [lsearch -all -not -exact [lmap inst $found {scan_reorder_edge $inst}] latch]]
    if {$found_total != $flop_total || [llength $found] != [llength $order]} {
      error "scan_reorder: chain $chain holds $found_total flops after the new order, $flop_total before"
    }
    set lockups [expr {[llength $found] - $flop_total}]
    puts $report "chain $chain $scan_in_port\[$chain\] $scan_out_port\[$chain\] length $flop_total lockups $lockups"
    foreach inst $found {
      if {[scan_reorder_edge $inst] ne "latch"} {
        puts $report "  [string map {\\ {}} [$inst getName]]"
      }
    }
  }
  close $report
  return [dict create chains $chain_count moved $moved before $before_changes after $after_changes \
    before_length $before_length after_length $after_length before_longest $before_longest \
    after_longest $after_longest]
}

# a buffer left without loads goes, and so on up to the flop that drove it
proc scan_reorder_sweep {block net} {
  while {$net != "NULL" && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [scan_reorder_driver $net]
    if {$driver eq "" || ![scan_reorder_is_buffer [$driver getInst]]} {
      return
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}
