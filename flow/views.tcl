source [file dirname [info script]]/settings/common.tcl
set_thread_count $thread_count

# One corner only, because with several loaded a fast view took the slow
# clock-to-output.
set corner [string toupper $::env(VIEW_CORNER)]
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $::env(PNR_IN).odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $platform_dir/setRC.tcl

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(VIEW_OUT).spef
read_spef $::env(VIEW_OUT).spef
write_timing_model -library_name ${design_name}_[string tolower $corner] -cell_name $design_name \
  $::env(VIEW_OUT).lib
