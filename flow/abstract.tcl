source [file dirname [info script]]/settings/common.tcl
source [file dirname [info script]]/settings/finish.tcl
set_thread_count $thread_count

foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_db $::env(PNR_IN).odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT).lef
write_verilog -remove_cells [concat $filler_masters $tap_master] $::env(VIEW_OUT).v
write_sdc $::env(VIEW_OUT).sdc
