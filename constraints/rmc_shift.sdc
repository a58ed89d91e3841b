create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# shift mode selects the scan inputs of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] rmc_common.sdc]
