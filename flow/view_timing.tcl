# The timing model of one corner in the design that takes it, under the port
# delays, drivers and loads that flow/views.tcl wrote beside it: the slack of
# each port edge by edge, which flow/view_derate.py sets against the block's own.
source [file dirname [info script]]/settings/common.tcl
set_thread_count $thread_count

set corner [string toupper $::env(VIEW_CORNERS)]
if {[llength $corner] != 1} {
  error "view timing: a timing model takes exactly one corner, not '$corner'"
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(VIEW_LEF)
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_liberty $::env(VIEW_LIB)
read_verilog $::env(VIEW_WRAPPER).v
link_design ${design_name}_parent
read_sdc $::env(VIEW_WRAPPER).sdc

set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
set stream [open $::env(VIEW_FIGURES) w]
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction eq "input" && [get_full_name $port] ni $data_inputs} continue
  set figures {}
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    set value [get_property $port $property]
    # no path is no figure, whether the timer gives none or an infinite slack
    lappend figures [expr {[string is double -strict $value] && abs($value) < 1e30 ? [format %.4f $value] : "none"}]
  }
  puts $stream "arc [get_full_name $port] $direction [join $figures]"
}
close $stream
