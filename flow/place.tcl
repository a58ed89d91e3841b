set flow_dir [file dirname [info script]]
source $flow_dir/read_libraries.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/share_ties.tcl
read_db $::env(PNR_IN).odb
source $flow_dir/read_constraints.tcl

if {![check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops]} {
  error "place: the constraints leave endpoints or clocks open"
}

global_placement -timing_driven -density $place_density

# The functional constraints hold scan enable constant, and repair leaves a
# constant net unbuffered. It is freed for the port buffers and repair_design
# alone, which then give its loads a buffer tree. Every port that switches
# gets a buffer of its own, as sign-off asks.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
buffer_ports -inputs -outputs
repair_design
set tie_result [share_ties [ord::get_db_block] $tie_share_span $tie_share_fanout]
puts "place: [lindex $tie_result 0] tie cells, [lindex $tie_result 1] of them shared away"
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $setup_margin

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
source $flow_dir/report_timing.tcl

write_db $::env(PNR_OUT).odb
write_def $::env(PNR_OUT).def
write_verilog -remove_cells $tap_master $::env(PNR_OUT).v
