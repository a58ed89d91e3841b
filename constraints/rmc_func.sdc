create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# functional mode holds the scan muxes and clock gate test enables off
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] rmc_common.sdc]
