source [file dirname [info script]]/settings/common.tcl
set_thread_count $thread_count

# A timing view is written with its own corner alone, because with several
# loaded a fast view took the slow clock-to-output.
set corners [string toupper $::env(VIEW_CORNERS)]
if {[info exists ::env(VIEW_LIB)] && [llength $corners] != 1} {
  error "views: a timing view takes exactly one corner, not '$corners'"
}

define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(PNR_IN).odb
foreach corner $corners {
  read_spef -corner $corner $::env(VIEW_SPEF)
}

# Read the constraints only once the wires are in, because the port delays
# count from the register nearest the mean clock arrival at every corner loaded.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

if {[info exists ::env(VIEW_LIB)]} {
  write_timing_model -library_name ${design_name}_[string tolower $corners] -cell_name $design_name \
    $::env(VIEW_LIB)
}

# port delays as numbers against that register
if {[info exists ::env(VIEW_SDC_OUT)]} {
  write_sdc $::env(VIEW_SDC_OUT)
}
