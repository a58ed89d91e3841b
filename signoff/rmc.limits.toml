kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "east_*"
modes = ["func"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

[power]
corner = "SS"
macro_mw = { fakeram_256x64 = 2.5, fakeram7_64x256 = 4.0, fakeregfile_64x64 = 1.5 }

[[goal]]
figure = "bench_read_gbps"
min = 68.0

[[goal]]
figure = "bench_write_gbps"
min = 68.0

[[goal]]
figure = "bench_request_latency_max_cycles"
max = 5

[[goal]]
figure = "bench_return_latency_max_cycles"
max = 5

[[goal]]
figure = "request_latency_spread_cycles"
value = "bench_request_latency_max_cycles - bench_request_latency_min_cycles"
max = 0

[[goal]]
figure = "return_latency_spread_cycles"
value = "bench_return_latency_max_cycles - bench_return_latency_min_cycles"
max = 0

# outline frozen with the RTL: die 176.040 x 264.060 um, 1.5 times as tall as wide at 46% starting utilization
[[goal]]
figure = "die_area_um2"
min = 46485.0
max = 46486.0
