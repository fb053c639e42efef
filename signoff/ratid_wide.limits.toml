# RAT identification engine, derivative with wide capture memories: the specification's limits for
# sign-off. The capture buffer is four 256x128 memories, one capture per pair, in place of eight 256x64;
# the bin memories, clocks, ports, outline and every other target are the specification's.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# Memory power for the static drop. The specification takes 4 mW for each 256x64 and 3 mW for each
# 128x64 at 1,105.92 MHz. A 256x128 serves the same sample traffic as two 256x64 with half the accesses,
# so at the same energy per bit read it is taken at 8 mW. The sign-off adds macro_mw to the power of
# each memory's own view. Those views draw 1.345 pJ on each clock edge of each clock pin, about 2.97 mW
# per pin on a free-running core_clk. fakeram_256x128 (one clock pin) is topped up by 5.03 mW to 8 mW.
# fakeregfile_128x64 (two clock pins, about 5.9 mW) already exceeds 3 mW and gets nothing added. Both
# figures assume memory clocks that are not gated.
[power]
macro_mw.fakeram_256x128 = 5.03

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9042
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "cap_clk"
modes = ["func"]
period_ns = 3.6168
uncertainty_ns = [0.008, 0.1013]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.56]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.28]

[[timing.port]]
name = ["cap_data*", "cap_header*", "cap_valid"]
modes = ["func"]
input_ns = [0.060, 1.630]

[[timing.port]]
name = ["cap_ready"]
modes = ["func"]
output_ns = [0.0, 1.450]

[[timing.port]]
name = ["res_data*", "res_valid"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["res_ready"]
modes = ["func"]
input_ns = [0.020, 0.400]

[[timing.port]]
name = ["ring_din", "ring_shift", "ring_update"]
modes = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["ring_dout"]
modes = ["func"]
output_ns = [0.0, 8.0]

[[goal]]
figure = "bench_candidates_per_second"
min = 540000

[[goal]]
figure = "bench_latency_cycles"
max = 2400

# Outline fixed at RTL freeze: 215.838 x 143.910 um bounding rectangle, 53% starting utilization of the L
[[goal]]
figure = "die_area_um2"
max = 31061.3
