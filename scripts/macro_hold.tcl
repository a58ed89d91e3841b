# hold repair on the macros' inputs at the fast corner: for each input pin of a
# macro, the hold buffers in front of it, the register that launches its worst
# hold path, and the clock arrivals at that register and at the macro; run by
# sta with the final netlist and SPEF (PATH_NETLIST, PATH_SPEF) and write the
# table to MACRO_HOLD_OUT, one line a pin
set root [file dirname [file dirname [info script]]]
source $root/flow/settings/common.tcl
foreach lib [corner_libs FF] {
  read_liberty $lib
}
read_verilog $::env(PATH_NETLIST)
link_design $design_name
read_spef $::env(PATH_SPEF)
set ::clock_tree_built 1
read_sdc $root/constraints/rmc_func.sdc

proc ps {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    error "macro hold: no figure '$value'"
  }
  return [format %.1f [expr {$value * 1.0}]]
}

# the cell that drives a pin's net, or nothing at a port
proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return {}
  }
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    return $driver
  }
  return {}
}

set stream [open $::env(MACRO_HOLD_OUT) w]
puts $stream "# macro pin hold_buffers delay_cells start start_clock macro_clock slack"
set pins 0
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] ni $macro_masters} continue
  set macro_clock {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      set macro_clock [ps [get_property $pin arrival_max_rise]]
    }
  }
  if {$macro_clock eq ""} {
    error "macro hold: no clock arrival at [get_full_name $cell]"
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} continue
    # the chain of hold buffers that ends at the pin
    set buffers 0
    set delay_cells 0
    set driver [driver_of $pin]
    while {$driver ne "" && [regexp {^hold[0-9]+$} [get_full_name [get_cells -of_objects $driver]]]} {
      set instance [get_cells -of_objects $driver]
      incr buffers
      if {[string match HB* [get_property $instance ref_name]]} {
        incr delay_cells
      }
      set driver [driver_of [get_pins [get_full_name $instance]/A]]
    }
    # the start of the worst hold path, read from the report: the path ends
    # from find_timing_paths in this loop crashed the timer (a segmentation fault)
    # (with_output_to_variable does not see this scope's variables)
    sta::redirect_string_begin
    report_checks -to $pin -path_delay min
    set text [sta::redirect_string_end]
    if {![regexp {Startpoint: (\S+)} $text -> start]} {
      puts $stream "[get_full_name $pin] $buffers $delay_cells none - $macro_clock -"
      incr pins
      continue
    }
    set start_clock -
    set clock_pins [get_pins -quiet $start/CLK]
    if {[llength $clock_pins]} {
      set start_clock [ps [get_property $clock_pins arrival_min_rise]]
    }
    set slack [ps [get_property $pin slack_min]]
    puts $stream "[get_full_name $pin] $buffers $delay_cells $start $start_clock $macro_clock $slack"
    incr pins
  }
}
close $stream
if {!$pins} {
  error "macro hold: no macro input pins"
}
puts "macro hold: $pins pins"
