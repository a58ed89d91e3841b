include = "signoff/rmc.limits.toml"
name = "rmc-clear"
design = "$build/eco/table_clear/src/design.json"
patience = 8

[vars]
build = "build"

# the resynthesized RTL of the copy with the table clear, and the patched layout
[files]
synth = "$build/eco/table_clear/synth/rmc.v"
def = "$build/eco/table_clear/pnr/6_final.def"
gds = "$build/eco/table_clear/pnr/6_final.gds"

# the ECO starts from the final layout of release 1.1
[frozen]
start = "$build/pnr/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
# the old logic that only the changed registers read, and the two registers
# that the table clear adds (record eco-clear)
except = ["_104146_", "_117521_", "_118095_", "_120296_", "_131159_", "_131160_", "_132849_",
  "_132850_", "_133139_", "_133151_", "_141016_", "_144984_", "rebuffer8098", "rebuffer8099",
  "remap27991", "remap27992", "remap28034", "remap28035", "remap28063", "remap28064", "remap28095",
  "remap28096", "cfg.clear_pending_q$_DFFE_PP_", "cfg.clear_running_q$_DFFE_PP_"]
reason = "the ECO removes the cells whose only loads were the old inputs of the changed registers, and adds the clear's pending and running registers to the clock tree"

[[mode]]
name = "func"
sdc = ["constraints/rmc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmc_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# ports in shift mode, and ports that the locked entries leave out
[[timing.port]]
name = "west_*"
modes = ["shift"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "east_*"
modes = ["shift"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by the layout flow after the first global placement, and scan_out is tied low in the RTL until then"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "rst_n is asynchronous at the pin and passes a three-flop synchronizer"

[[allow]]
what = "unread_input"
names = ["west_req_data[73]", "west_req_data[74]", "west_req_data[75]", "west_req_data[76]",
  "west_req_data[77]", "west_req_data[78]", "west_req_data[79]", "west_req_data[80]",
  "west_req_data[81]", "west_req_data[82]", "west_req_data[83]", "west_req_data[84]",
  "west_req_data[85]", "west_req_data[86]", "west_req_data[87]", "west_req_data[88]",
  "west_req_data[89]"]
reason = "bits 89:73 of a request beat are zero in a traffic beat and unused by every configuration operation"

# release 1.2 keeps the goals of release 1.1: standard-cell area and the power
# of the standard cells on the workload at SS, with the macros apart
[[goal]]
figure = "cell_area_um2"
max = 17600.0

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 38.1

# no cell of the start moves
[[goal]]
figure = "cells_moved"
max = 0

# cells added at most twice the estimate from the cut cones: 28 cells copied
# above the cut and the 2 added registers (record eco-clear)
[[goal]]
figure = "cells_added"
max = 60
