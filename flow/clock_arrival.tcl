# arrival of the rising clock edge at a pin, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return {}
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [expr {($early + $late) / 2}]
}

# clock pins of the edge-triggered registers, without the macros
proc flop_clock_pins {} {
  global macro_masters
  set pins {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_masters} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_arrival {pins corner} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set time [clock_arrival $pin $corner]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}
