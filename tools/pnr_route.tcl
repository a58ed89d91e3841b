# laypnr repairs setup and hold on extracted wires and routes its changes again
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
if {[sta::worst_slack -max] < $route_setup_margin || [sta::worst_slack -min] < $route_hold_margin} {
  # hold repair may use the delay cells here too (flow/settings/common.tcl)
  unset_dont_use $hold_delay_cells
  repair_routed_timing -setup_margin $route_setup_margin -hold_margin $route_hold_margin \
    -hold_args $hold_options -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] -route_args $route_args
  set_dont_use $dont_use_cells
}

# opens, dead ends and loops in the routed metal
set wiring_faults [check_wiring]
