# mean clock arrival at the flops, midway between early and late, under one
# SDC at one corner; run by sta with the final netlist and parasitics
# (PATH_NETLIST, PATH_SPEF, PATH_SDC, PATH_CORNER). Run once with the block's
# SDC and once with the views' SDC, it gives the share of the clock port's
# driver in the mean arrival.
set root [file dirname [file dirname [info script]]]
source $root/flow/settings/common.tcl
foreach lib [corner_libs $::env(PATH_CORNER)] {
  read_liberty $lib
}
read_verilog $::env(PATH_NETLIST)
link_design $design_name
read_spef $::env(PATH_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATH_SDC)

# the sinks that the port budgets count: no macro and no clock gate
set sum 0.0
set count 0
foreach pin [all_registers -rise_clock [lindex [all_clocks] 0] -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell ref_name] in $macro_masters} continue
  if {[llength [get_pins -of_objects $cell -filter "direction == output && is_clock == 1"]]} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
    error "clock mean: no clock arrival at [get_full_name $pin]"
  }
  set sum [expr {$sum + ($early + $late) / 2.0}]
  incr count
}
if {!$count} {
  error "clock mean: no flops"
}
puts "clock mean $::env(PATH_CORNER) [file tail $::env(PATH_SDC)]: [format %.1f [expr {$sum / $count}]] ps at $count flops"
