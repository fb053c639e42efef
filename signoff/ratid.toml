include = "signoff/ratid.limits.toml"
design = "design.json"

[files]
synth = "build/ratid/synth/ratid.v"
def = "build/ratid/placed.def"

[[mode]]
name = "func"
sdc = ["constraints/ratid_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ratid_shift.sdc"]

# Port drivers and loads (doc/constraints.rst)
[[timing.port]]
name = ["core_clk", "cap_clk", "cap_data*", "cap_header*", "cap_valid"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["res_ready", "ring_clk", "ring_din", "ring_shift", "ring_update", "scan_clk", "scan_mode", "scan_en", "scan_in*", "core_rst_n", "cap_rst_n", "ring_rst_n"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["cap_ready"]
load_ff = 4

[[timing.port]]
name = ["res_data*", "res_valid"]
load_ff = 10

[[timing.port]]
name = ["ring_dout", "scan_out*"]
load_ff = 6

# Scan port budgets, 20% of the period of the clock that times them
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.18]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.18]

[[timing.port]]
name = ["scan_in*", "cap_data*", "cap_header*", "cap_valid", "res_ready", "ring_din", "ring_shift", "ring_update"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*", "cap_ready", "res_data*", "res_valid", "ring_dout"]
modes = ["shift"]
output_ns = [0.0, 2.0]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement"
