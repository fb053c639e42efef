# Ports, crossings and power of ratid, shared by 3.0 and both derivatives

# core_clk and cap_clk come from separate pins with aligned edges, and every path between them is timed
# in a single cycle.
related_clocks = [["core_clk", "cap_clk"]]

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
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement"

# Lockup latches where a scan chain passes from one clock tree to another
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches, inserted by the scan stitch where a chain changes clock tree, hold the bit for half a cycle"

# Crossings (doc/constraints.rst)
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cap_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-stage synchronizer in each domain that the pin reaches"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cap_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode holds every synchronized reset inactive during shift, so the pins reach no register then"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.toggle*"]
stages = 3
reason = "the ring update toggle crosses into core_clk through a three-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.update_reg*"]
reason = "the 125-bit configuration is copied into cfg only through a clock gate opened by an edge of the synchronized toggle, or after a reset, while it stands still"

# Power and drop
# The workload is the bench's steady run at full port rate. The feed points depend on the outline and
# stand in each outline's own file (ratid_l_power.toml for the L).
[power]
workload = "test=workload"
