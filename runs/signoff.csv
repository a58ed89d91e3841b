name,figure,value
rmc,bench_cycles,7968
rmc,bench_read_gbps,68.01
rmc,bench_request_latency_max_cycles,5
rmc,bench_request_latency_min_cycles,5
rmc,bench_return_latency_max_cycles,4
rmc,bench_return_latency_min_cycles,4
rmc,bench_write_gbps,68.01
rmc,cell_area_um2,17408
rmc,cell_power_mw,37.1255
rmc,core_area_um2,45351.4
rmc,die_area_um2,46485.1
rmc,excepted_endpoints,4
rmc,exceptions,4
rmc,hold_slack_ns,0.005472
rmc,max_delays_ns,0.941
rmc,period_ns,0.941
rmc,power_mw,147.637
rmc,request_latency_spread_cycles,0
rmc,return_latency_spread_cycles,0
rmc,setup_slack_ns,0.047336
rmc,synth_cells,95471
rmc,timed_endpoints,100578
rmc,wire_length_um,1.22586e+06
