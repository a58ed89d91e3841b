set flow_dir [file dirname [info script]]
source $flow_dir/read_libraries.tcl
source $flow_dir/settings/finish.tcl
read_db $::env(PNR_IN).odb
set ::clock_tree_built 1
source $flow_dir/read_constraints.tcl

# fill every row, taps kept
filler_placement $filler_masters
global_connect
check_placement -verbose

write_db $::env(PNR_OUT).odb
write_def $::env(PNR_OUT).def
write_verilog $::env(PNR_OUT).v

# timing on extracted wires, each corner read from the same file
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(PNR_OUT).spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(PNR_OUT).spef
}
source $flow_dir/report_timing.tcl
source $flow_dir/report_clock.tcl
