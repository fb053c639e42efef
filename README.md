# ratid: RAT identification engine

`ratid` names the radio access technology (GSM, WCDMA, OFDM at 15 kHz, NR
at 30 kHz, NB-IoT, or none) of one candidate carrier per capture in a handset
modem's cell scanner. A capture of 4,096 complex samples arrives on a 128-bit
valid/ready port on `cap_clk`. The engine replays it on `core_clk`
(1,105.92 MHz) through cyclic-prefix correlators, a decimating filter with
narrowband tests and a chip-rate line detector, scores the results and sends
one 64-bit record per capture. A daisy-chained register ring on `ring_clk`
sets its thresholds and weights. It is one flat block in ASAP7 with 18 SRAM
macros and an L-shaped outline whose notch holds the digital front end.

![routed layout](runs/routed.png)

## Targets and results

Figures come from the whole sign-off run of `make signoff` on the frozen
RTL (runs/signoff-01.rst) and from the project's own checks on the same
layout, unless a row says otherwise. The block is **not signed off**: the
sign-off command's verdict was SIGNOFF FAIL, with the misses listed in
[signoff/pending](signoff/pending).

| target (specification) | limit | measured | status |
|---|---|---|---|
| setup at SS with 5% OCV, func | no violation | +37.2 ps | met |
| hold at SS, TT, FF, func | no violation | +40.0, +25.8, +15.6 ps | met |
| hold at SS, TT, FF, shift | no violation | +28.0, -31.3, +3.2 ps | **open** (TT) |
| SLVT share of cells | at most 28% | 11.8% | met |
| clock skew within a domain (SS, TT, FF) | at most 80 ps | core 48.2 / 37.1 / 31.1, cap 13.2, ring 8.5 ps | met |
| clock insertion delay | at most 350 ps | core 221.9, cap 259.6, ring 204.3 ps (SS) | met |
| hold buffers | under 10% of cell area | 4.58% (3,294 cells) | met |
| static IR drop per rail | at most 2% | VDD 3.12%, VSS 3.45% | **open** |
| result latency after the last beat | at most 2,400 cycles | 1,078 cycles | met |
| sustained workload | 540,000 candidates/s | 540,000 | met |
| DRC, LVS, routing, antenna | clean | clean; antenna not applicable | met |

Other figures of that run: 32,136 cells after synthesis, 38,863 placed
standard cells (taps, fill and decap excluded), die 215.838 x 143.910 um
with an L of 24,694 um2, 160.9 mW on the workload (147.9 mW of it in the
memories, estimate: their views are typical only). The RTL is frozen at
commit 63e5744 (runs/rtl-freeze.rst). Flat timing across a hierarchy does
not apply: the block is one flat level.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification: [plan](doc/plan.rst), [interface](doc/interface.rst), [algorithms](doc/algorithms.rst), [design review](doc/design_review.rst), [constraints](doc/constraints.rst), [integration notes](doc/integration.rst), [verification](doc/verification.rst), [testbench](doc/testbench.rst), [own checks](doc/checks.rst) |
| `rtl/` | RTL, one module per file; `rtl/macros/` holds the project's models of the two memories |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | self-checking testbench (twelve runs) and the clock-gate simulation model |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | layout configuration and hook scripts (floorplan, pins, macros, grid, scan, clock tree, repair) |
| `scripts/`, `tests/` | floorplan check, target measurements, scan shift simulation, four-state reset check |
| `signoff/` | sign-off configuration, the specification's limits and the list of open items |
| `runs/` | table of runs, run records and report excerpts |
| `tools/` | everything that names the tool set: see [tools/README.rst](tools/README.rst) |

## Building

You need the machine's installed tools: the synthesis, layout, simulation
and equivalence tools listed in [tools/README.rst](tools/README.rst),
OpenROAD-flow-scripts with its ASAP7 platform, Verilator, Yosys, Python 3,
and the `signoff` command, which is the project's sign-off: only its verdict SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make bench` | lock, design, testbench, coverage and mutants on the RTL |
| `make place` | synthesis and the layout through global placement |
| `make floorplan-check` | holds the placed design to the floorplan and scan targets |
| `make equiv` | proves the synthesized netlist equal to the RTL |
| `make early` | constraints and taps of the placed design |
| `make signoff` | every stage to GDS, the whole sign-off and the own checks |
| `make views` | GDS, LEF, Liberty by mode and corner, netlist, SPEF and SDC |

`bash .ci/run` is what CI runs on every landing.
