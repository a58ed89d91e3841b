source flow/settings/common.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_def $::env(BUS_DEF)
set ::clock_tree_built 1
read_sdc $::env(BUS_SDC)
read_spef $::env(BUS_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# bus name, port name, direction
set buses {
  "west write data" west_wr_data input
  "west response" west_rsp_data output
  "east write data" east_wr_data output
  "east return" east_ret_data input
}
set most_stages 6

# a group of bits smaller than this share of the bus is logic beside it
set station_share 0.2

proc is_station {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]}]
}

proc signal_iterms {inst io} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] == "NULL"} {
      continue
    }
    if {($io eq "input" && [$iterm isInputSignal]) || ($io eq "output" && [$iterm isOutputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}

# scan and clock pins carry no bus data
proc is_data_pin {iterm} {
  set mterm [$iterm getMTerm]
  return [expr {[$mterm getSigType] ne "CLOCK" && [$mterm getName] ni {SI SE CLK clk rclk wclk}}]
}

# Walks from nets through logic, forward to the station inputs and output
# ports that they reach, or back to the station outputs and input ports that
# feed them. Returns the station pins by instance, the ports and the nets
# passed.
proc walk {nets direction} {
  set stations [dict create]
  set ports {}
  set passed {}
  set seen [dict create]
  set queue $nets
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    lappend passed $net
    foreach bterm [$net getBTerms] {
      if {($direction eq "forward") == ([$bterm getIoType] eq "OUTPUT")} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$direction eq "forward" && [$iterm isInputSignal]} {
        if {[is_station $inst]} {
          if {[is_data_pin $iterm]} {
            dict lappend stations [$inst getName] $iterm
          }
        } else {
          foreach out [signal_iterms $inst output] {
            lappend queue [$out getNet]
          }
        }
      } elseif {$direction eq "backward" && [$iterm isOutputSignal]} {
        if {[is_station $inst]} {
          dict lappend stations [$inst getName] $iterm
        } else {
          foreach in [signal_iterms $inst input] {
            if {[is_data_pin $in]} {
              lappend queue [$in getNet]
            }
          }
        }
      }
    }
  }
  return [list $stations [lsort -unique $ports] $passed]
}

# register banks by name, with the bit index taken out
proc bank_name {name} {
  set name [string map {\\ {}} $name]
  regsub {\$.*$} $name {} name
  regsub -all {\[\d+\]} $name {[*]} name
  return $name
}

# instances and pin count of each bank
proc banks {stations} {
  set found [dict create]
  set bits [dict create]
  dict for {name iterms} $stations {
    set bank [bank_name $name]
    dict lappend found $bank [[lindex $iterms 0] getInst]
    dict incr bits $bank [llength [lsort -unique $iterms]]
  }
  set result [dict create]
  dict for {bank insts} $found {
    dict set result $bank [list $insts [dict get $bits $bank]]
  }
  return $result
}

proc layer_lengths {nets} {
  global dbu
  set lengths [dict create]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire == "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer {}
    set last {}
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set layer [[$decoder getLayer] getName]
        set last {}
      } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        set layer [[$decoder getLayer] getName]
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [$decoder getPoint]
        if {$last ne ""} {
          set length [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / double($dbu)}]
          if {[dict exists $lengths $layer]} {
            set length [expr {[dict get $lengths $layer] + $length}]
          }
          dict set lengths $layer $length
        }
        set last [lrange $point 0 1]
      }
    }
  }
  return $lengths
}

proc location {insts} {
  global dbu
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  return [format "x %.0f to %.0f, y %.0f to %.0f" [lindex $xs 0] [lindex $xs end] [lindex $ys 0] [lindex $ys end]]
}

proc worst_setup {from to} {
  set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1]
  if {![llength $paths]} {
    return "untimed"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

proc inst_names {insts} {
  return [lmap inst $insts {string map {\\ {}} [$inst getName]}]
}

set stage_rows {}
set layer_rows {}
set layer_names {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 9} {
    lappend layer_names [$layer getName]
  }
}

foreach {bus port direction} $buses {
  set bus_ports [get_ports $port*]
  set width [llength $bus_ports]
  set walk_direction [expr {$direction eq "input" ? "forward" : "backward"}]
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[string match "$port\\\[*" [$bterm getName]]} {
      lappend nets [$bterm getNet]
    }
  }
  set all_nets {}
  set listed [dict create]
  set previous [list port $bus_ports]
  for {set stage 1} {$stage <= $most_stages} {incr stage} {
    lassign [walk $nets $walk_direction] stations ports passed
    set all_nets [concat $all_nets $passed]
    set next_nets {}
    set next_insts {}
    set kept 0
    dict for {name bank} [banks $stations] {
      lassign $bank insts bits
      if {$bits < $station_share * $width || [dict exists $listed $name]} {
        continue
      }
      dict set listed $name 1
      incr kept
      set pins [inst_names $insts]
      lassign $previous kind objects
      if {$direction eq "input"} {
        set from [expr {$kind eq "port" ? $objects : [get_cells $objects]}]
        set slack [worst_setup $from [get_cells $pins]]
      } else {
        set slack [worst_setup [get_cells $pins] [expr {$kind eq "port" ? $objects : [get_cells $objects]}]]
      }
      lappend stage_rows [list $bus $stage $name $bits [location $insts] $slack]
      set next_insts [concat $next_insts $pins]

      # the bus ends at the memories
      if {[[[lindex $insts 0] getMaster] isBlock]} {
        continue
      }
      foreach inst $insts {
        foreach iterm [signal_iterms $inst [expr {$direction eq "input" ? "output" : "input"}]] {
          if {[is_data_pin $iterm]} {
            lappend next_nets [$iterm getNet]
          }
        }
      }
    }
    if {[llength $ports] >= $station_share * $width} {
      lassign $previous kind objects
      set label [expr {$direction eq "input" ? "output ports" : "input ports"}]
      set port_objects [get_ports [string map {\\ {}} $ports]]
      if {$direction eq "input"} {
        set slack [worst_setup [get_cells $objects] $port_objects]
      } else {
        set slack [worst_setup $port_objects [get_cells $objects]]
      }
      lappend stage_rows [list $bus $stage $label [llength $ports] pins $slack]
      break
    }
    if {!$kept || ![llength $next_nets]} {
      break
    }
    set previous [list cells $next_insts]
    set nets $next_nets
  }
  set lengths [layer_lengths [lsort -unique $all_nets]]
  set row [list $bus]
  foreach layer $layer_names {
    lappend row [format "%.0f" [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]]
  }
  lappend layer_rows $row
}

proc rst_table {out header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  puts $out $rule
  puts $out [join [lmap cell $header width $widths {format "%-*s" $width $cell}] "  "]
  puts $out $rule
  foreach row $rows {
    puts $out [string trimright [join [lmap cell $row width $widths {format "%-*s" $width $cell}] "  "]]
  }
  puts $out $rule
}

set out [open $::env(BUS_REPORT) w]
puts $out ".. generated by scripts/bus_plan.tcl from [file tail $::env(BUS_DEF)] and [file tail $::env(BUS_SPEF)]"
puts $out ""
puts $out "Stations"
puts $out "--------"
puts $out ""
puts $out "Stages are counted from the bus's own pins, forward from an input bus and back from an output"
puts $out "bus, up to the memories or the pins at the other end. A bank is listed where it takes at least"
puts $out "[expr {round($station_share * 100)}]% of the bus's bits. Slack is the worst setup slack at the slow corner, in ps, of the"
puts $out "paths between a bank and the pins or banks of the stage before it. Locations span the centres"
puts $out "of the bank's cells, in um."
puts $out ""
rst_table $out {Bus Stage Bank Bits Location Slack} $stage_rows
puts $out ""
puts $out "Wire by layer"
puts $out "-------------"
puts $out ""
puts $out "Wire length in um of every net that the stages of a bus pass, on each routing layer."
puts $out ""
rst_table $out [concat Bus $layer_names] $layer_rows
close $out
