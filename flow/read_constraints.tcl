read_sdc $::env(PNR_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# hold repair with the delay cells free, and the cells barred again after it
proc repair_hold {args} {
  global hold_delay_cells dont_use_cells hold_options
  unset_dont_use $hold_delay_cells
  set status [catch {uplevel 1 [list repair_timing -hold {*}$hold_options {*}$args]} result options]
  set_dont_use $dont_use_cells
  return -options $options $result
}

set thread_count $::env(NUM_CORES)
