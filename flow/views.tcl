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

# write_timing_model takes the derates into the checks of the inputs and of the
# clock pin, but not into the clock-to-output arcs, and no model can hold port
# delays that count from a register's derated clock arrival. So the session also
# writes the block's own port slack, with the block's drivers and derates, and a
# design that takes the model under the same port delays counted from the mean
# clock arrival. flow/view_timing.tcl times that design, and flow/view_derate.py
# moves each arc of the model by the difference.
if {[info exists ::env(VIEW_FIGURES)]} {
  read_sdc $::env(VIEW_DRIVERS)
  set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
  set clock_ports [lmap port [all_inputs] {
    if {[get_full_name $port] in $data_inputs} continue
    get_full_name $port
  }]

  # the mean clock arrival at the registers, midway between early and late, as
  # the port budgets count it; macros and clock gates are no sinks of the tree
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock [lindex [all_clocks] 0] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell ref_name] in $macro_masters} continue
    if {[llength [get_pins -of_objects $cell -filter "direction == output && is_clock == 1"]]} continue
    set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    incr count
  }
  if {[llength [all_clocks]] != 1 || !$count} {
    error "views: the port budgets need one clock and its registers, not [llength [all_clocks]] clocks and $count registers"
  }
  set mean [expr {$sum / $count}]

  set sdc_file $::env(VIEW_WRAPPER).block.sdc
  write_sdc $sdc_file
  set stream [open $sdc_file]
  set sdc_lines [split [string map [list "\\\n" " "] [read $stream]] "\n"]
  close $stream
  file delete $sdc_file

  # Ports under an exception keep their arcs as written: rst_n is timed by a
  # maximum delay that leaves out the clock latency, which no arc can stand for.
  set kept {}
  set wrapper_sdc {}
  foreach line $sdc_lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set command [lindex [split $line] 0]
    switch -- $command {
      current_design - set_timing_derate - set_case_analysis {}
      set_max_delay - set_min_delay - set_false_path - set_multicycle_path {
        foreach {- name} [regexp -all -inline {get_ports \{([^\}]*)\}} $line] {
          lappend kept $name
        }
      }
      create_clock - set_clock_uncertainty - set_propagated_clock - set_load - set_driving_cell {
        lappend wrapper_sdc $line
      }
      set_input_delay - set_output_delay {
        if {![regexp {^(\S+) (-?[0-9.]+) (.*)$} $line -> command value rest]} {
          error "views: unread port delay '$line'"
        }
        # delays from a register's clock pin count from the mean arrival in the design that takes the block
        if {[regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $rest {} rest]} {
          set value [expr {$command eq "set_input_delay" ? $value + $mean : $value - $mean}]
        }
        lappend wrapper_sdc "$command [format %.4f $value] $rest"
      }
      default {
        error "views: no rule for '$command' in the design that takes the model"
      }
    }
  }
  set stream [open $::env(VIEW_WRAPPER).sdc w]
  puts $stream [join $wrapper_sdc "\n"]
  close $stream

  # the design that takes the model: one port for each of the block's, bus by bus
  set directions [dict create]
  set bits [dict create]
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    set name [get_full_name $port]
    if {![regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
      set base $name
      set bit {}
    }
    dict set directions $base $direction
    dict lappend bits $base {*}$bit
  }
  set declarations {}
  set connections {}
  dict for {base direction} $directions {
    set indices [lsort -integer [dict get $bits $base]]
    set range [expr {[llength $indices] ? " \[[lindex $indices end]:[lindex $indices 0]\]" : ""}]
    lappend declarations "  $direction$range $base;"
    lappend connections ".$base\($base\)"
  }
  set stream [open $::env(VIEW_WRAPPER).v w]
  puts $stream "module ${design_name}_parent ([join [dict keys $directions] {, }]);"
  puts $stream [join $declarations "\n"]
  puts $stream "  $design_name u_$design_name (\n    [join $connections ",\n    "]\n  );"
  puts $stream "endmodule"
  close $stream

  # the block's own slack, edge by edge
  set stream [open $::env(VIEW_FIGURES) w]
  puts $stream "mean [format %.6f $mean]"
  foreach name [lsort -unique $kept] {
    puts $stream "keep $name"
  }
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output} || [get_full_name $port] in $clock_ports} continue
    set figures {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      set value [get_property $port $property]
      # no path is no figure, whether the timer gives none or an infinite slack
      lappend figures [expr {[string is double -strict $value] && abs($value) < 1e30 ? [format %.4f $value] : "none"}]
    }
    puts $stream "arc [get_full_name $port] $direction [join $figures]"
  }
  close $stream
}

# port delays as numbers against that register
if {[info exists ::env(VIEW_SDC_OUT)]} {
  write_sdc $::env(VIEW_SDC_OUT)
}
