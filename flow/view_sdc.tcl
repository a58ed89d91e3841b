# The constraints of one mode for the views, written again from a session with
# one corner loaded, as the abstract session writes those of mode func.
source [file dirname [info script]]/settings/common.tcl
set_thread_count $thread_count

foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_db $::env(PNR_IN).odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc $::env(VIEW_SDC_OUT)
