set flow_dir [file dirname [info script]]
source $flow_dir/read_libraries.tcl
source $flow_dir/settings/route.tcl
read_db $::env(PNR_IN).odb
source $flow_dir/read_constraints.tcl

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $::env(PNR_REPORTS)/congestion.rpt

estimate_parasitics -global_routing
source $flow_dir/report_timing.tcl

# congestion summary from the report of the router
set over [dict create]
set excess [dict create]
set worst 0
set in [open $::env(PNR_REPORTS)/congestion.rpt]
while {[gets $in line] >= 0} {
  if {[regexp {violation type: (\w+) congestion} $line -> direction]} {
    dict incr over $direction
  } elseif {[regexp {congestion:(\d+)} $line -> amount]} {
    dict incr excess $direction $amount
    set worst [expr {max($worst, $amount)}]
  }
}
close $in
set summary [open $::env(PNR_REPORTS)/congestion_summary.rpt w]
foreach direction {Horizontal Vertical} {
  set count [expr {[dict exists $over $direction] ? [dict get $over $direction] : 0}]
  set tracks [expr {[dict exists $excess $direction] ? [dict get $excess $direction] : 0}]
  puts $summary "[string tolower $direction] gcell edges over the adjusted capacity $count, by $tracks tracks"
}
puts $summary "worst gcell edge over by $worst tracks"
close $summary
