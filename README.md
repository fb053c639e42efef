# ratid: RAT identification engine

`ratid` names the radio access technology (GSM, WCDMA, OFDM at 15 kHz, NR
at 30 kHz, NB-IoT, or none) of one candidate carrier per capture in a handset
modem's cell scanner. A capture of 4,096 complex samples arrives on a 128-bit
valid/ready port on `cap_clk`. The engine replays it on `core_clk`
(1,105.92 MHz, or 1,228.8 MHz at the faster grade) through cyclic-prefix correlators, a decimating filter with
narrowband tests and a chip-rate line detector, scores the results and sends
one 64-bit record per capture. A daisy-chained register ring on `ring_clk`
sets its thresholds and weights. It is one flat block in ASAP7 with 18 SRAM
macros and an L-shaped outline whose notch holds the digital front end.

![routed layout](runs/routed.png)

## Targets and results

Release 3.0 (in progress, not signed off): one layout for two speed grades,
the specification's `core_clk` of 1,105.92 MHz and a faster grade of
1,228.8 MHz (`cap_clk` 307.2 MHz, 600,000 candidates per second), on 2.0's
outline, pins and memories. The layout is built to the faster grade's
constraints, and sign-off judges it under
[signoff/ratid.toml](signoff/ratid.toml) and
[signoff/ratid_1228.toml](signoff/ratid_1228.toml). The RTL gained a rank
stage in the decision, a stage of threshold products in each scorer, a
stage of tap sums in the decimator and a split AQ accumulator, and the
result queue keeps `res_ready` off its tail
([doc/plan.rst](doc/plan.rst), Speed grade; [runs/grade-01.rst](runs/grade-01.rst)
measures 2.1 at the grade and [runs/grade-02.rst](runs/grade-02.rst) the
trials).

**Status.** The one `make signoff` from a clean checkout that the release
needs has not run: the session's time ran out after the trials. What ran:

- A whole sign-off at the grade of the trial with every stage in (commit
  8dc7cdc): every check passed but the goals (cell area 6,216.8 um2
  against 6,050, `power_mw` 115.42 against 115.4), `rebuilt` (no views
  built) and `record` (no row yet); setup +10.1 ps, hold +4.9 ps,
  standard-cell power 11.194 mW at 1,228.8 MHz ([runs/grade-02.rst](runs/grade-02.rst)).
- The build of commit 54ebec2 (the RTL and flow of 3.0 before the port
  buffer fix below), made by `make views` on a clean clone: its views are
  were committed in 88f04a8, and the LEF is byte-equal to 2.0's. A whole
  sign-off of it at 1,228.8 MHz passed 27 checks, timing, power, drop,
  DRC, LVS, equivalence, the bench on RTL and netlists, coverage, mutants
  and every goal among them: setup +10.0 ps, hold +3.2 ps, 5,857.8 um2 of
  cells, 10.657 mW of standard cells (goal 11.2 mW), `power_mw` 114.88
  (goal 115.4), drop 1.66% ([runs/signoff-16.rst](runs/signoff-16.rst)).
  It failed `electrical`, because the repair had taken `core_rst_n`'s input
  buffer, `rebuilt` (the clone held 2.1's views) and `record` (no row yet).
  At 1,105.92 MHz the same build passed the same 27 checks and its goals:
  setup +49.0 ps, 9.604 mW of standard cells (goal 10.1 mW), `power_mw`
  103.71 (goal 104.2), drop 1.50%.
- Commit 8d8e58a keeps every port's own buffer from the repair. Its build
  (clean clone, `make views`) ends with +10.1 ps of setup and +1.8 ps of
  hold in the ECO's timer, `core_rst_n` drives a BUFx8, and sign-off's
  `electrical` check at the grade passes 13 of 13 on it; its views are
  committed in 2a2f7d9. No whole sign-off has judged that build, and the
  routed picture is of 54ebec2's.

The 2.1 figures below are the last signed-off ones (commit 6642d5d,
[runs/signoff-15.rst](runs/signoff-15.rst)); release 2.1 stays buildable
from its commit ([doc/release.rst](doc/release.rst)).

| target | limit | 2.1 at 1,105.92 MHz (signed off) | 3.0 at 1,228.8 MHz (build of 54ebec2, not signed off) |
|---|---|---|---|
| setup at SS, func and shift | no violation | +10.3 ps | +10.0 ps (sign-off at the grade) |
| hold at SS, TT, FF, both modes | no violation | +6.4 ps | +3.2 ps (sign-off at the grade) |
| SLVT share of cells | at most 28%, goal 10% | 5.9% | 9.2% |
| skew / insertion at SS | at most 80 / 350 ps | core 45.2/259.3, cap 37.0/254.1, ring 8.9/181.3 ps (timed without wires, see below) | core 32.3/303.8, cap 16.2/294.0, ring 6.5/238.4 ps |
| hold-buffer area | at most 3.0% | 1.87% | 1.89% |
| standard-cell power on the workload at TT | goals 10.1 mW at 1,105.92 MHz, 11.2 mW at 1,228.8 MHz | 9.288 mW | 9.604 mW at 1,105.92 MHz, 10.657 mW at 1,228.8 MHz |
| cell area | goal 6,050 um2 | 5,621.1 um2 | 5,857.8 um2 |
| static drop per rail | at most 2% | 1.06% / 1.50% | 1.66% on the worse rail |
| rate / latency | 600,000 per second at the grade / at most 2,400 cycles | 540,000 / 1,078 cycles | 600,000 / 1,080 cycles (bench) |
| outline, pins, LEF | unchanged | 2.0's | LEF byte-equal to 2.0's |

### Open

- The release run (`make signoff` with `--record` and `--release` under
  both configurations, the floor mutants, the stale-value run and the own
  checks) has not run on 3.0, so nothing of 3.0 is signed off.
  [signoff/pending](signoff/pending) lists nothing, because no run has
  failed an item on the release build.
- The 5% gate before the detailed route: the sized placement of the chosen
  trial misses it by 4.7 ps (-45.4 ps against -40.7 ps, at the capture
  FIFO's scan link); after the clock tree no path misses.
- The skew and insertion figures of every earlier release came from a
  targets script that timed the clock trees without wires
  ([runs/clock-01.rst](runs/clock-01.rst)); with sign-off's SPEF, 2.1's
  `cap_clk` skew is 13.5 ps and `core_clk` insertion 318.3 ps. The script
  now reads sign-off's SPEF.
- The stale-value run ([doc/verification.rst](doc/verification.rst))
  passes on 3.0's RTL; 12 registers have no dead window and are listed.
- Mutant survivors of sign-off's draw on the trial with every stage: 0, 7,
  16, 90, 94, 96, 99, 100 and 105; 0 (`square_q[42]` stuck at 0) and 99
  (`product_valid`'s reset) are new and not yet argued in
  [doc/testbench.rst](doc/testbench.rst).
- The limitations of 2.1 in [doc/integration.rst](doc/integration.rst)
  stand.

## Hand-off views

`make views` builds the GDS, the LEF abstract, late and early Liberty timing
models for `func` and `shift` at SS, TT and FF, the netlist with its scan chains, SPEF
and the SDC of each mode into `build/ratid/views/` from the routed
database. The LEF and the Liberty files are also committed in
[views/](views/), and sign-off's `rebuilt` check proves them equal to the
ones just built. The views of release 2.0.1 are in its commit 37d3a16
(`views/2.0.1/`), and those of 2.0 in commit 2ca84ee. `make views-check` holds the views against the routed
block. [doc/integration.rst](doc/integration.rst) has what the top level
needs to place, clock, feed and test the block, and
[doc/release.rst](doc/release.rst) the release notes.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification: [plan](doc/plan.rst), [interface](doc/interface.rst), [algorithms](doc/algorithms.rst), [design review](doc/design_review.rst), [constraints](doc/constraints.rst), [integration notes](doc/integration.rst), [verification](doc/verification.rst), [testbench](doc/testbench.rst), [own checks](doc/checks.rst) |
| `rtl/` | RTL, one module per file; `rtl/macros/` holds the project's models of the two memories |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | self-checking testbench (twelve runs) and the clock-gate simulation model |
| `constraints/` | SDC for the functional and scan shift modes, one entry file for each grade |
| `flow/` | layout configuration and hook scripts (floorplan, pins, macros, grid, spares, scan, clock tree, repair) |
| `scripts/`, `tests/` | floorplan and spare checks, target measurements, scan shift simulation, four-state reset check, floor mutants, formal proof |
| `signoff/` | sign-off configuration, the specification's limits and the list of open items |
| `views/` | the committed LEF and Liberty views, generated by `make views` |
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
| `make floorplan-check` | holds the placed design to the floorplan, scan and spare targets |
| `make floorplan-check-fault` | the same check on a damaged copy, which it must fail |
| `make equiv` | proves the synthesized netlist equal to the RTL |
| `make early` | constraints and taps of the placed design |
| `make signoff` | every stage to GDS and the views, the whole sign-off with `--record` and `--release` under both grades' configurations, the floor mutants, the views check and the own checks |
| `make stale`, `make stale-fault` | the locked bench with random values in every dead register behind a closed clock gate, and its failing copy |
| `make power-breakdown` | the standard-cell power of a sign-off run by kind of cell, clock domain and unit (`POWER_RUN` names the run) |
| `make gates-picture` | the clock gates of 2.1 and their registers on the routed layout |
| `make wcdma-rates` | the choice of `thr_w` and the WCDMA rates of 2.0 and 2.0.1 in the model |
| `make spares` | the spare map of the routed layout, held to the plan (`make spares-picture` draws the clusters) |
| `make floor-mutants` | RTL mutants of the prefix floor through the bench |
| `make views` | GDS, LEF, Liberty by mode and corner, netlist, SPEF and SDC |
| `make views-check` | holds the views against the routed block |
| `make proof` | formal proof behind mutant 97's argument |

`bash .ci/run` is what CI runs on every landing.
