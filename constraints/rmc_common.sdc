# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# macros with a typical view only
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# west edge
set west_inputs [get_ports -filter "direction == input" west_*]
set west_outputs [get_ports -filter "direction == output" west_*]
set_input_delay {*}$outside -max 376 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 376 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# east edge
set east_inputs [get_ports -filter "direction == input" east_*]
set east_outputs [get_ports -filter "direction == output" east_*]
set_input_delay {*}$outside -max 424 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max 424 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# scan chains
# the chain ends are timed in both modes at the west budget, because a stitched
# scan_out without an output delay is an unconstrained endpoint in functional mode
set_input_delay {*}$outside -max 376 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 376 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# reset
# rst_n is asynchronous at the pin and reaches only the first stage of the reset
# synchronizer. The input delay gives that stage a clocked check, and the maximum
# delay below replaces its requirement with one period.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 941
# no hold check on rst_n, because the synchronizer takes either edge at any time
set_false_path -hold -from [get_ports rst_n]
