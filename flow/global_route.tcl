set flow_dir [file dirname [info script]]
source $flow_dir/read_libraries.tcl
source $flow_dir/settings/route.tcl
read_db $::env(PNR_IN).odb
set ::clock_tree_built 1
source $flow_dir/read_constraints.tcl

set stage [file tail $::env(PNR_OUT)]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(PNR_REPORTS)/${stage}_congestion.rpt

# repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $groute_setup_margin
repair_hold -hold_margin $groute_hold_margin
# delay cells of hold repair drive weakly: their nets are checked again
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $::env(PNR_REPORTS)/${stage}_congestion.rpt
check_placement -verbose
global_connect

write_db $::env(PNR_OUT).odb
write_def $::env(PNR_OUT).def

estimate_parasitics -global_routing
source $flow_dir/report_timing.tcl
source $flow_dir/report_clock.tcl
source $flow_dir/report_congestion.tcl
