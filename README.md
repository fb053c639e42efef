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

![placed layout](runs/placed.png)

## Targets and results

STATUS_TABLE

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
and the `signoff` command, which is the project's sign-off.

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
