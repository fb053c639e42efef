# RAT identification engine, speed grade of 1,228.8 MHz: the specification's limits for sign-off.
# core_clk runs at 80 x 15.36 MHz and cap_clk at 20 x 15.36 MHz, still 1:4 with aligned edges.
# ring_clk and scan_clk, the uncertainty rules and every other target are the specification's.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# Memory power for the static drop. The specification's 4 mW for each 256x64 and 3 mW for each 128x64
# are taken at 1,105.92 MHz; at 1,228.8 MHz they are 4.44 and 3.33 mW. The memories' own views draw
# 1.345 pJ on each clock edge of each clock pin, about 3.31 mW per pin on a free-running core_clk.
# fakeram_256x64 (one clock pin) is topped up by 1.14 mW; fakeregfile_128x64 (two clock pins, about
# 6.6 mW) already exceeds 3.33 mW and gets nothing added. Both assume memory clocks that are not gated.
[power]
macro_mw.fakeram_256x64 = 1.14

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.025]

# 2.8% of the period for setup
[[timing.clock]]
name = "cap_clk"
modes = ["func"]
period_ns = 3.2552
uncertainty_ns = [0.008, 0.0911]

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

# Port budgets are the neighbours' and the wires' delays, which do not shrink with the clock.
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

# One candidate every 2,048 core cycles. The bench prints its rate in candidates per second of a
# 1,105.92 MHz core_clk; divided by 1.10592 x period_ns it is the rate at this grade's core_clk.
[[goal]]
figure = "bench_candidates_per_second"
min = 540000

[[goal]]
figure = "candidates_per_second_at_grade"
value = "bench_candidates_per_second / (1.10592 * period_ns)"
min = 600000

[[goal]]
figure = "bench_latency_cycles"
max = 2400

# The outline of the specification, frozen at RTL freeze: 215.838 x 143.910 um bounding rectangle
[[goal]]
figure = "die_area_um2"
max = 31061.3
