{
 "top": "rmc",
 "files": [
  "rtl/rmc_pkg.sv",
  "rtl/rmc.sv",
  "rtl/rmc_cfg.sv",
  "rtl/rmc_clock_gate.sv",
  "rtl/rmc_csc.sv",
  "rtl/rmc_inflight.sv",
  "rtl/rmc_merge.sv",
  "rtl/rmc_out_reg.sv",
  "rtl/rmc_popcount.sv",
  "rtl/rmc_remap.sv",
  "rtl/rmc_req_pipe.sv",
  "rtl/rmc_reset_sync.sv",
  "rtl/rmc_ret_pipe.sv",
  "rtl/rmc_rf_64x64.sv",
  "rtl/rmc_secded_dec.sv",
  "rtl/rmc_secded_enc.sv",
  "rtl/rmc_secded_fix.sv",
  "rtl/rmc_skid.sv",
  "rtl/rmc_sram_256x64.sv",
  "rtl/rmc_sram_64x256.sv",
  "rtl/rmc_wcb.sv"
 ],
 "inc": [
  "rtl"
 ],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.941,
   "target_ns": 0.941
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "rmc_tb",
  "files": [
   "tb/macros/fakeram_256x64.sv",
   "tb/macros/fakeram7_64x256.sv",
   "tb/macros/fakeregfile_64x64.sv",
   "tb/rmc_ref_pkg.sv",
   "tb/rmc_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=remap",
   "+test=ordering",
   "+test=config",
   "+test=ecc,second_lookup_error",
   "+test=backpressure",
   "+test=reset",
   "+test=fulltable",
   "+test=evict_race",
   "+test=superseded_forward",
   "+test=waiting_request",
   "+test=update_order,victim_order"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "tb/rmc_ref_pkg.sv",
 "macros": [
  "fakeram_256x64",
  "fakeram7_64x256",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/rmc_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_read_gbps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}