source [file dirname [info script]]/settings/common.tcl

set_thread_count $thread_count

define_corners slow fast
foreach lib [corner_libs SS] {
  read_liberty -corner slow $lib
}
foreach lib [corner_libs FF] {
  read_liberty -corner fast $lib
}

# options of the layout tool's own, kept with its files
set extract_options {}
set cts_options {}
set hold_options {}
set hook [file join $::env(PNR_HOOK_DIR) pnr_options.tcl]
if {[file exists $hook]} {
  source $hook
}
