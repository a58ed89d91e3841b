lassign $argv out_dir wcb_entries thresholds gate_bits sdc_file
set rtl_files [lrange $argv 5 end]
file mkdir $out_dir

set_thread_count 8

# slow corner libraries
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt $thresholds {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set macros {fakeram_256x64 fakeram7_64x256 fakeregfile_64x64}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $thresholds {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# flops that have a scan twin, and the platform's own bars
# ICGx1 stays free because the clock gate wrapper instantiates it, and DFFASRHQNx1
# because the reset synchronizer needs an asynchronous clear, which no scan flop
# has, so its three flops stay out of the chains
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
unset_dont_use {ICGx1_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_R}

# design
read_rtl -top rmc -parameter WCB_ENTRIES=$wcb_entries $rtl_files
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# inferred clock gates for enables of at least gate_bits flops, 0 for none
if {$gate_bits > 0} {
    set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits $gate_bits
}

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/hints
write_hints $out_dir/hints

# reports
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_check_types > $out_dir/electrical.txt

# threshold shares of the standard cells
set counts [dict create]
set flops 0
set gates 0
set standard 0
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} continue
    dict incr counts $vt
    incr standard
    if {[string match {DFF*} $master] || [string match {SDF*} $master]} { incr flops }
    if {[string match {ICG*} $master]} { incr gates }
}
set report [open $out_dir/thresholds.txt w]
puts $report "standard cells $standard"
puts $report "flops $flops"
puts $report "clock gates $gates"
foreach vt {R L SL} {
    set count [expr {[dict exists $counts $vt] ? [dict get $counts $vt] : 0}]
    puts $report [format "%-3s %7d %6.2f%%" $vt $count [expr {$standard ? 100.0 * $count / $standard : 0}]]
}
close $report

write_netlist $out_dir/rmc.v

# test enables
# inferred clock gates come with SE tied low, so it is moved to scan_en as in
# rmc_clock_gate, or their flops would get no clock in scan shift
# The hints describe the netlist before this edit, so that netlist is kept as
# rmc_unedited.v for the proof against the RTL.
file copy -force $out_dir/rmc.v $out_dir/rmc_unedited.v
set file [open $out_dir/rmc.v r]
set lines [split [read $file] "\n"]
close $file
set in_gate 0
set moved 0
set edited {}
foreach line $lines {
    if {[regexp {^\s*ICGx1_ASAP7_75t_\w+\s} $line]} { set in_gate 1 }
    if {$in_gate && [regsub {\.SE\((?!scan_en\))[^)]*\)} $line {.SE(scan_en)} line]} { incr moved }
    if {$in_gate && [string match {*);*} $line]} { set in_gate 0 }
    lappend edited $line
}
set file [open $out_dir/rmc.v w]
puts -nonewline $file [join $edited "\n"]
close $file
puts "Note: test enables of $moved inferred clock gates moved to scan_en"
