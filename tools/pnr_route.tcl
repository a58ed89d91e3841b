# laypnr repairs setup and hold on extracted wires and routes its changes again
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
if {[sta::worst_slack -max] < $route_setup_margin || [sta::worst_slack -min] < $route_hold_margin} {
  repair_routed_timing -setup_margin $route_setup_margin -hold_margin $route_hold_margin \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] -route_args $route_args
}

# opens, dead ends and loops in the routed metal
set wiring_faults [check_wiring]
