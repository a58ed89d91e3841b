set flow_dir [file dirname [info script]]
source $flow_dir/read_libraries.tcl
source $flow_dir/settings/scan.tcl
read_db $::env(PNR_IN).odb
source $flow_dir/read_constraints.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# The kit's scan flops have QN only. A flop with Q gets its scan twin and an
# inverter, so that its loads still see the same value.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QN(x\d+)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
    return [list SDF${edge}${drive}_$suffix 0]
  }
  if {[regexp {^DFF([HL])Q(x\d+)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
    return [list SDF${edge}${drive}_$suffix 1]
  }
  return {}
}

set swapped 0
set inverted 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set twin [scan_twin $master_name]
  if {$twin eq ""} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend kept "[$inst getName] $master_name"
    }
    continue
  }
  lassign $twin twin_name needs_inverter
  set twin_master [$db findMaster $twin_name]
  if {$twin_master == "NULL"} {
    error "scan_swap: no master $twin_name"
  }

  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin_master $name]
  foreach pin {D CLK} {
    [$flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$flop findITerm SE] connect $scan_enable
  if {$needs_inverter} {
    set inner [odb::dbNet_create $block ${name}_qn]
    [$flop findITerm QN] connect $inner
    set inverter [odb::dbInst_create $block [$db findMaster $inverter_master] ${name}_q]
    [$inverter findITerm A] connect $inner
    [$inverter findITerm Y] connect [dict get $nets Q]
    incr inverted
  } else {
    [$flop findITerm QN] connect [dict get $nets QN]
  }
  incr swapped
}
global_connect

set report [open $::env(PNR_REPORTS)/2_scan_swap.rpt w]
puts $report "scan flops $swapped, with an output inverter $inverted"
puts $report "sequential cells without a scan twin [llength $kept]"
foreach name $kept {
  puts $report "  $name"
}
close $report

write_db $::env(PNR_OUT).odb
write_def $::env(PNR_OUT).def
