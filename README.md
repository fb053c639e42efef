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

Figures come from the second whole sign-off run (`signoff run
signoff/ratid.toml --record`, [runs/signoff-02.rst](runs/signoff-02.rst),
recorded in [runs/signoff.csv](runs/signoff.csv)) and from the project's own
checks on the same layout, built from commit 92a6c4c. The block is **not
signed off**: the static drop misses its limit and stands in
[signoff/pending](signoff/pending), so the best verdict is SIGNOFF OPEN.

| target (specification) | limit | measured | status |
|---|---|---|---|
| setup at SS with 5% OCV, func and shift | no violation | +26.3 ps worst | met |
| hold at SS, TT, FF, func and shift, memory pins and scan paths included | no violation | +16.3 ps worst | met |
| SLVT share of cells | at most 28% | 11.4% | met |
| clock skew within a domain (SS) | at most 80 ps | core 42.7, cap 18.7, ring 9.0 ps | met |
| clock insertion delay (SS) | at most 350 ps | core 230.5, cap 259.6, ring 193.4 ps | met |
| hold buffers | under 10% of cell area | 5.42% (4,252 cells) | met |
| static IR drop per rail (estimate, typical-only memory views) | at most 2% | VDD 2.46%, VSS 2.95% | **open** |
| result latency after the last beat | at most 2,400 cycles | 1,078 cycles | met |
| sustained workload | 540,000 candidates/s | 540,000 | met |
| DRC, LVS, routing | clean | clean (antenna: no kit rules) | met |

Other figures of that run: 32,136 cells after synthesis, 39,797 placed
standard cells (taps, fill and decap excluded), 5,702.6 um2 of cells, die
215.838 x 143.910 um with an L of 24,694 um2, 160.7 mW on the workload
(estimate). The sign-off command adds the specification's 4 and 3 mW to
each memory's own Liberty power, so the drop is judged at 147.9 mW of
memories, not the 62 mW the specification names. The RTL is frozen at
commit 63e5744 ([runs/rtl-freeze.rst](runs/rtl-freeze.rst)). Flat timing
across a hierarchy does not apply: the block is one flat level.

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
