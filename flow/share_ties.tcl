# Tie cells shared between nearby pins.
#
# Design repair gives every tied pin a tie cell of its own, though the kit's
# tie cells carry no capacitance, slew or fanout limit. Here the tied pins of
# one value are grouped by place, in squares of tie_share_span um, and up to
# tie_share_fanout pins of a square share one tie cell, which moves to their
# centre. Ties left without loads go. Legalisation follows in the caller.

proc share_ties {block span fanout} {
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set step [expr {int($span * $dbu)}]
  # tied pins by value and square
  set squares [dict create]
  set ties {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^TIE(HI|LO)} $master -> value]} {
      continue
    }
    lappend ties $inst
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[llength [$net getBTerms]]} {
        # a tie that drives a port keeps its own net
        continue
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        lassign [$load getAvgXY] found x y
        if {!$found} {
          lassign [[$load getInst] getLocation] x y
        }
        set key [list $value [expr {int($x) / $step}] [expr {int($y) / $step}]]
        dict lappend squares $key [list $load $inst $x $y]
      }
    }
  }
  set kept 0
  dict for {key loads} $squares {
    # pins of a square in order of place, in groups of up to fanout
    set loads [lsort -integer -index 3 [lsort -integer -index 2 $loads]]
    for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
      set group [lrange $loads $first [expr {$first + $fanout - 1}]]
      set tie [lindex $group 0 1]
      set net {}
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        lassign $entry load owner x y
        if {[$load getNet] ne $net} {
          $load disconnect
          $load connect $net
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $group]
      # later repairs would give each pin its own tie again
      if {$count > 1} {
        $net setDoNotTouch 1
      }
      $tie setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
      $tie setPlacementStatus PLACED
      incr kept
    }
  }
  # ties whose pins all went to another tie
  set removed 0
  foreach inst $ties {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
        set net [$iterm getNet]
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            set used 1
          }
        }
        if {[llength [$net getBTerms]]} {
          set used 1
        }
      }
    }
    if {!$used} {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
          lappend nets [$iterm getNet]
        }
        $iterm disconnect
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  return [list [llength $ties] $removed]
}
