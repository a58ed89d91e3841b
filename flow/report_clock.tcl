set stage [file tail $::env(PNR_OUT)]
set report [open $::env(PNR_REPORTS)/${stage}_clock.rpt w]

source [file join [file dirname [info script]] clock_arrival.tcl]

proc spread {values} {
  set values [lsort -real $values]
  set sum [tcl::mathop::+ {*}$values]
  return [list [llength $values] [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

set flop_pins [flop_clock_pins]
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
        lappend macro_pins [get_pins [$iterm getName]]
      }
    }
  }
}

# registers on port paths, which the port budgets measure from the mean
proc register_names {pins} {
  set names [dict create]
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[string first / $name] >= 0} {
      dict set names [string range $name 0 [expr {[string last / $name] - 1}]] 1
    }
  }
  return $names
}
set input_registers [register_names [all_fanout -from [all_inputs -no_clocks] -endpoints_only -flat]]
set output_registers [register_names [all_fanin -to [all_outputs] -startpoints_only -flat]]
set port_registers [dict merge $input_registers $output_registers]

puts $report [format "%-8s %-16s %6s %8s %8s %8s %8s" corner sinks count min mean max spread]
foreach corner {slow fast} {
  set flop_times {}
  set port_times {}
  set input_times {}
  set output_times {}
  foreach pin $flop_pins {
    set time [clock_arrival $pin $corner]
    if {$time eq ""} {
      continue
    }
    lappend flop_times $time
    set name [get_full_name $pin]
    set register [string range $name 0 [expr {[string last / $name] - 1}]]
    if {[dict exists $port_registers $register]} {
      lappend port_times $time
    }
    if {[dict exists $input_registers $register]} {
      lappend input_times $time
    }
    if {[dict exists $output_registers $register]} {
      lappend output_times $time
    }
  }
  set macro_times {}
  foreach pin $macro_pins {
    set time [clock_arrival $pin $corner]
    if {$time ne ""} {
      lappend macro_times $time
    }
  }
  foreach {label times} [list flops $flop_times "port flops" $port_times "input flops" $input_times \
      "output flops" $output_times "macro pins" $macro_times] {
    if {![llength $times]} {
      puts $report [format "%-8s %-16s %6d" $corner $label 0]
      continue
    }
    lassign [spread $times] count low mean high
    puts $report [format "%-8s %-16s %6d %8.1f %8.1f %8.1f %8.1f" $corner $label $count $low $mean $high \
      [expr {$high - $low}]]
  }
  lassign [spread $flop_times] count low flop_mean high
  set worst 0
  foreach time $port_times {
    set worst [expr {max($worst, abs($time - $flop_mean))}]
  }
  puts $report [format "%-8s port flops lie within %.1f ps of the mean of all flops" $corner $worst]
  if {[llength $input_times]} {
    lassign [spread $input_times] count low input_mean high
    puts $report [format "%-8s input flops are clocked %.1f ps from the mean of all flops, on average" $corner \
      [expr {$input_mean - $flop_mean}]]
  }
  set worst 0
  foreach time $macro_times {
    set worst [expr {max($worst, abs($time - $flop_mean))}]
  }
  puts $report [format "%-8s macro pins lie within %.1f ps of the mean of all flops" $corner $worst]
}
puts $report ""
foreach corner {slow fast} {
  foreach check {-setup -hold} {
    with_output_to_variable text [list report_clock_skew $check -scene $corner -digits 1]
    puts $report $text
  }
}
close $report
