set scan_in_port scan_in
set scan_out_port scan_out
set chain_count 16
set inverter_master INVx2_ASAP7_75t_R
set scan_out_buffer BUFx2_ASAP7_75t_R

# lockup latch after a rising-edge (H) or falling-edge (L) flop
set lockup_masters {H DLLx1_ASAP7_75t_R L DHLx1_ASAP7_75t_R}

# no chain ends on a synchronizer stage
set synchronizer_pattern {*reset_sync*}

# first placement, before stitching
set stitch_density 0.6

# after the clock tree, the flops of one leaf follow each other in a chain
# where each lies within this many um of the one before
set scan_reorder_span 12
