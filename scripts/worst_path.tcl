# worst setup path of mode func at the slow corner, with the share of its data
# delay that lies in wires; run by sta with the final netlist and SPEF
set root [file dirname [file dirname [info script]]]
source $root/flow/settings/common.tcl
foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_verilog $::env(PATH_NETLIST)
link_design $design_name
read_spef $::env(PATH_SPEF)
set ::clock_tree_built 1
read_sdc $root/constraints/rmc_func.sdc

# the path as the timer reports it, each pin on a line of its own: a step to an
# input pin is wire, a step to an output pin is cell
with_output_to_variable text {
  report_checks -path_delay max -fields {input_pin} -format full_clock_expanded -digits 2
}
# each path of the report, the worst one kept
set worst {}
set state none
foreach line [split $text "\n"] {
  if {[regexp {^Startpoint: (\S+)} $line -> name]} {
    set start $name
    set cell_delay 0.0
    set wire_delay 0.0
    set stations 0
    set cells [dict create]
    set state clock
    continue
  }
  if {[regexp {^Endpoint: (\S+)} $line -> name]} {
    set end $name
    continue
  }
  if {$state eq "arrived" && [regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack $start $end $stations $cell_delay $wire_delay $cells]
    }
    set state none
    continue
  }
  if {$state eq "data" && [string match "*data arrival time*" $line]} {
    set state arrived
    continue
  }
  if {$state ni {clock data} || \
      ![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin cell]} {
    continue
  }
  set pin_name [lindex [split $pin /] end]
  if {$state eq "clock"} {
    # the launch starts at the register's clock pin, or at the input port
    if {([string equal -length [string length "$start/"] "$start/" $pin] && $pin_name in {CLK clk}) || \
        ($pin eq $start && $cell eq "in")} {
      set state data
    }
    continue
  }
  if {[regexp {^(Y|Q|QN|CON|SN|GCLK|rd_out.*)$} $pin_name]} {
    set cell_delay [expr {$cell_delay + $delay}]
    incr stations
    dict incr cells $cell
  } else {
    set wire_delay [expr {$wire_delay + $delay}]
  }
}
if {![llength $worst]} {
  error "worst_path: no path of the report was read to its end"
}
lassign $worst slack start end stations cell_delay wire_delay cells
puts "worst setup path: $start to $end"
puts [format "slack %s ps, %d stations, cells %.1f ps, wires %.1f ps (%.0f%% of the data path)" \
  $slack $stations $cell_delay $wire_delay [expr {100.0 * $wire_delay / ($cell_delay + $wire_delay)}]]
puts "cells: [lsort -stride 2 -index 0 $cells]"
puts $text
