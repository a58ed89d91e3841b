set stage [file tail $::env(PNR_OUT)]
set report $::env(PNR_REPORTS)/${stage}_timing.rpt

report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance input_pin fanout} -digits 1 > $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# where the time of the worst paths goes, one line an endpoint
proc path_summary {out count} {
  puts $out [format "%8s %8s %6s %8s %8s  %s" slack start stages cells wires "startpoint -> endpoint"]
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count $count \
                  -endpoint_path_count 1 -sort_by_slack] {
    set cells 0.0
    set wires 0.0
    set stages 0
    set previous {}
    set start {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous eq ""} {
        set start $arrival
      } else {
        set delta [expr {$arrival - $previous}]
        if {[get_property $pin direction] eq "output" && [string first / [get_full_name $pin]] >= 0} {
          set cells [expr {$cells + $delta}]
          incr stages
        } else {
          set wires [expr {$wires + $delta}]
        }
      }
      set previous $arrival
    }
    puts $out [format "%8.1f %8.1f %6d %8.1f %8.1f  %s -> %s" [get_property $path slack] $start $stages \
      $cells $wires [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

set clocks [expr {[[lindex [all_clocks] 0] is_propagated] ? "propagated" : "ideal"}]
set summary [open $::env(PNR_REPORTS)/${stage}_summary.rpt w]
puts $summary [format "setup wns %.1f ps, tns %.1f ps (slow corner, $clocks clocks)" \
  [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary [format "hold wns %.1f ps, tns %.1f ps (fast corner, $clocks clocks)" \
  [sta::worst_slack -min] [sta::total_negative_slack -min]]
puts $summary ""
path_summary $summary 40
close $summary

report_design_area
report_cell_usage -file $::env(PNR_REPORTS)/${stage}_cells.json
