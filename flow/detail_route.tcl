set flow_dir [file dirname [info script]]
source $flow_dir/read_libraries.tcl
source $flow_dir/settings/route.tcl
read_db $::env(PNR_IN).odb
set ::clock_tree_built 1
source $flow_dir/read_constraints.tcl

set stage [file tail $::env(PNR_OUT)]
set route_args [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -via_in_pin_bottom_layer $pin_via_layer -via_in_pin_top_layer $pin_via_layer \
  -output_drc $::env(PNR_REPORTS)/${stage}_drc.rpt]
detailed_route {*}$route_args

# The router cures antenna violations at the end of its route, with bridges
# where the kit has no diode. The kit's LEF has no antenna rules, so on ASAP7
# the check finds nothing.
set antennas [check_antennas -report_file $::env(PNR_REPORTS)/${stage}_antenna.rpt]

# timing repair on extracted wires and wiring checks of the layout tool's own,
# kept with its files
set hook [file join $::env(PNR_HOOK_DIR) pnr_route.tcl]
if {[file exists $hook]} {
  source $hook
}
set violations [detailed_route_num_drvs]

# Extraction drops the router's patches, so the layout is written first.
write_db $::env(PNR_OUT).odb
write_def $::env(PNR_OUT).def

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extract_options
source $flow_dir/report_timing.tcl
source $flow_dir/report_clock.tcl
set report [open $::env(PNR_REPORTS)/${stage}_route.rpt w]
puts $report "router violations $violations"
puts $report "antenna violations $antennas"
if {[info exists wiring_faults]} {
  puts $report "wiring faults $wiring_faults"
}
close $report
