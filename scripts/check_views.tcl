source [file join [file dirname [info script]] .. flow settings common.tcl]
set_thread_count $thread_count

set views $::env(CHECK_VIEWS)
set corner [string toupper $::env(CHECK_CORNER)]
set model_lib $views/${design_name}_[string tolower $corner].lib
# the constraints of mode func, or those named for another mode
set sdc $views/[expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$design_name.sdc"}]
set out [open $::env(CHECK_OUT) w]

proc number {value} {
  if {[string is double -strict $value]} {
    return [format %.3f $value]
  }
  return none
}

# slack of a port edge by edge: setup rise and fall, hold rise and fall
proc edge_slacks {port} {
  set figures {}
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    set value [get_property $port $property]
    lappend figures [expr {[string is double -strict $value] && abs($value) < 1e30 ? [format %.3f $value] : "none"}]
  }
  return [join $figures]
}

proc clock_midway {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# the block as it is built: netlist, parasitics and constraints
if {$::env(CHECK_STEP) eq "netlist"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $views/$design_name.lef
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  read_liberty $model_lib
  read_verilog $views/$design_name.v
  link_design $design_name
  read_spef $views/$design_name.spef
  read_sdc $sdc
  # the drivers of the port budgets, with which the views are timed too
  if {[info exists ::env(CHECK_DRIVERS)]} {
    read_sdc $::env(CHECK_DRIVERS)
  }

  # ports of the three views
  foreach port [get_ports *] {
    puts $out "port netlist [get_full_name $port] [get_property $port direction]"
  }
  set master [[ord::get_db] findMaster $design_name]
  puts $out "outline [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]"
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    puts $out "port lef [$term getName] [string tolower [$term getIoType]]"
  }
  foreach pin [get_lib_pins ${design_name}_[string tolower $corner]/$design_name/*] {
    puts $out "port liberty [get_name $pin] [get_property $pin direction]"
  }

  # Clock arrival at the registers, midway between early and late, as the port
  # budgets count it. Macros and clock gates are no sinks of the tree.
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $::env(CHECK_CLOCK) -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell ref_name] in $macro_masters} continue
    if {[llength [get_pins -of_objects $cell -filter "direction == output && is_clock == 1"]]} continue
    set sum [expr {$sum + [clock_midway $pin]}]
    incr count
  }
  puts $out "registers $count"
  if {$count} {
    puts $out "mean_arrival [number [expr {$sum / $count}]]"
  }
  set sdc_file [open $sdc]
  set sdc_text [read $sdc_file]
  close $sdc_file
  set reference_pins [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]*\}\]} $sdc_text]]
  foreach reference $reference_pins {
    regexp {\{([^\}]*)\}} $reference -> name
    puts $out "reference $name [number [clock_midway [get_pins $name]]]"
  }

  # port slack under the block's own constraints
  foreach port [get_ports *] {
    puts $out "slack [get_full_name $port] [number [get_property $port slack_max]]\
      [number [get_property $port slack_min]]"
    puts $out "arc [get_full_name $port] [edge_slacks $port]"
  }
}

# the timing model in a design that takes it, under the budgets
if {$::env(CHECK_STEP) eq "model"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $views/$design_name.lef
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  read_liberty $model_lib
  read_verilog $::env(CHECK_WRAPPER)
  link_design $::env(CHECK_TOP)
  read_sdc $::env(CHECK_BUDGETS)

  foreach port [get_ports *] {
    puts $out "slack [get_full_name $port] [number [get_property $port slack_max]]\
      [number [get_property $port slack_min]]"
    puts $out "arc [get_full_name $port] [edge_slacks $port]"
  }
  foreach pin [get_pins -of_objects [get_cells $::env(CHECK_INSTANCE)] -filter "direction == output"] {
    set early {}
    foreach edge {rise fall} {
      lappend early [number [get_property $pin arrival_min_$edge]]
    }
    puts $out "clock_to_output [get_full_name $pin] [join $early]"
  }
}

close $out
