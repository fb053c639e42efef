# Ports, crossings and power of ratid, shared by 3.0 and the wide-memory derivative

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
# The feed points are where a parent's M9 straps, one pair every 21.6 um, cross the M8 supply pins
# (tclsh flow/power_sources.tcl on the final DEF). The workload is the bench's steady run at full port rate.
[power]
workload = "test=workload"
sources.VDD = [["M8", 5.40, 6.28], ["M8", 27.00, 6.28], ["M8", 48.60, 6.28], ["M8", 70.20, 6.28], ["M8", 91.80, 6.28], ["M8", 113.40, 6.28], ["M8", 135.00, 6.28], ["M8", 156.60, 6.28], ["M8", 178.20, 6.28], ["M8", 199.80, 6.28], ["M8", 5.40, 27.88], ["M8", 27.00, 27.88], ["M8", 48.60, 27.88], ["M8", 70.20, 27.88], ["M8", 91.80, 27.88], ["M8", 113.40, 27.88], ["M8", 135.00, 27.88], ["M8", 156.60, 27.88], ["M8", 178.20, 27.88], ["M8", 199.80, 27.88], ["M8", 5.40, 49.48], ["M8", 27.00, 49.48], ["M8", 48.60, 49.48], ["M8", 70.20, 49.48], ["M8", 91.80, 49.48], ["M8", 113.40, 49.48], ["M8", 135.00, 49.48], ["M8", 156.60, 49.48], ["M8", 178.20, 49.48], ["M8", 199.80, 49.48], ["M8", 5.40, 71.08], ["M8", 27.00, 71.08], ["M8", 48.60, 71.08], ["M8", 70.20, 71.08], ["M8", 91.80, 71.08], ["M8", 113.40, 71.08], ["M8", 135.00, 71.08], ["M8", 156.60, 71.08], ["M8", 178.20, 71.08], ["M8", 199.80, 71.08], ["M8", 5.40, 92.68], ["M8", 27.00, 92.68], ["M8", 48.60, 92.68], ["M8", 70.20, 92.68], ["M8", 91.80, 92.68], ["M8", 113.40, 92.68], ["M8", 5.40, 114.28], ["M8", 27.00, 114.28], ["M8", 48.60, 114.28], ["M8", 70.20, 114.28], ["M8", 91.80, 114.28], ["M8", 113.40, 114.28], ["M8", 5.40, 135.88], ["M8", 27.00, 135.88], ["M8", 48.60, 135.88], ["M8", 70.20, 135.88], ["M8", 91.80, 135.88], ["M8", 113.40, 135.88]]
sources.VSS = [["M8", 16.20, 3.08], ["M8", 37.80, 3.08], ["M8", 59.40, 3.08], ["M8", 81.00, 3.08], ["M8", 102.60, 3.08], ["M8", 124.20, 3.08], ["M8", 145.80, 3.08], ["M8", 167.40, 3.08], ["M8", 189.00, 3.08], ["M8", 210.60, 3.08], ["M8", 16.20, 24.68], ["M8", 37.80, 24.68], ["M8", 59.40, 24.68], ["M8", 81.00, 24.68], ["M8", 102.60, 24.68], ["M8", 124.20, 24.68], ["M8", 145.80, 24.68], ["M8", 167.40, 24.68], ["M8", 189.00, 24.68], ["M8", 210.60, 24.68], ["M8", 16.20, 46.28], ["M8", 37.80, 46.28], ["M8", 59.40, 46.28], ["M8", 81.00, 46.28], ["M8", 102.60, 46.28], ["M8", 124.20, 46.28], ["M8", 145.80, 46.28], ["M8", 167.40, 46.28], ["M8", 189.00, 46.28], ["M8", 210.60, 46.28], ["M8", 16.20, 67.88], ["M8", 37.80, 67.88], ["M8", 59.40, 67.88], ["M8", 81.00, 67.88], ["M8", 102.60, 67.88], ["M8", 124.20, 67.88], ["M8", 145.80, 67.88], ["M8", 167.40, 67.88], ["M8", 189.00, 67.88], ["M8", 210.60, 67.88], ["M8", 16.20, 89.48], ["M8", 37.80, 89.48], ["M8", 59.40, 89.48], ["M8", 81.00, 89.48], ["M8", 102.60, 89.48], ["M8", 124.20, 89.48], ["M8", 16.20, 111.08], ["M8", 37.80, 111.08], ["M8", 59.40, 111.08], ["M8", 81.00, 111.08], ["M8", 102.60, 111.08], ["M8", 124.20, 111.08], ["M8", 16.20, 132.68], ["M8", 37.80, 132.68], ["M8", 59.40, 132.68], ["M8", 81.00, 132.68], ["M8", 102.60, 132.68], ["M8", 124.20, 132.68]]
