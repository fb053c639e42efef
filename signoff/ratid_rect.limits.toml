# RAT identification engine, derivative in a rectangular outline: the specification's limits for
# sign-off. The block keeps its memories, clocks, ports and every target of the specification, and
# takes a rectangle twice as wide as tall, of at most the L's area, in place of the L.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# Memory power for the static drop. The sign-off adds macro_mw to the power of each memory's own view.
# Those views draw 1.345 pJ on each clock edge of each clock pin, about 2.97 mW per pin on a free-running
# core_clk. fakeram_256x64 (one clock pin) is topped up by 1.03 mW to the specification's 4 mW.
# fakeregfile_128x64 (two clock pins, about 5.9 mW) already exceeds the specification's 3 mW and gets
# nothing added. Both figures assume memory clocks that are not gated.
[power]
macro_mw.fakeram_256x64 = 1.03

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

# Outline: a rectangle twice as wide as tall, of at most the L's area (215.838 x 143.910 um less the
# 86.346 x 64.800 um notch, 25,466.0 um2), so the starting utilization stays near 53%
[[goal]]
figure = "die_area_um2"
max = 25466.0
