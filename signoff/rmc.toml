include = "signoff/rmc.limits.toml"
# the design with the own testbench (make bench-source)
design = "$build/bench/design.json"
patience = 8

[vars]
build = "build"

[files]
synth = "$build/synth/rmc.v"
def = "$build/pnr/6_final.def"
gds = "$build/pnr/6_final.gds"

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

# release 1.1: standard-cell area and the power of the standard cells on the
# workload at SS, with the macros apart, against release 1.0
[[goal]]
figure = "cell_area_um2"
max = 17600.0

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 38.1
