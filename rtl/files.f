rtl/rmc_pkg.sv
rtl/rmc.sv
rtl/rmc_cfg.sv
rtl/rmc_clock_gate.sv
rtl/rmc_csc.sv
rtl/rmc_inflight.sv
rtl/rmc_merge.sv
rtl/rmc_out_reg.sv
rtl/rmc_popcount.sv
rtl/rmc_remap.sv
rtl/rmc_req_pipe.sv
rtl/rmc_reset_sync.sv
rtl/rmc_ret_pipe.sv
rtl/rmc_rf_64x64.sv
rtl/rmc_secded_dec.sv
rtl/rmc_secded_enc.sv
rtl/rmc_secded_fix.sv
rtl/rmc_skid.sv
rtl/rmc_sram_256x64.sv
rtl/rmc_sram_64x256.sv
rtl/rmc_wcb.sv
