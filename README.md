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

Release 2.1, commit 6642d5d: release 2.0.1's function with the standard
cells' power and area recovered at their causes. 42 new clock gates in the
RTL hold 2,838 registers that load on an enable or whose value is read only
under their pipeline's valid; the repair times SS and FF with no hold
margin beyond the SDC's; a trim on the routed layout takes out the hold
buffers that the sign-off timer shows unneeded; and a threshold-voltage
recovery moves cells to slower flavours where the slack allows
([doc/plan.rst](doc/plan.rst), Power). `make signoff` ran as one command
on a clean checkout of that commit (49 minutes on this machine): it built 2.1
from synthesis to GDS and its views, and signed it off with `--record`
and `--release`, the floor mutants and the own checks. The verdict of
both sign-off runs is **SIGNOFF PASS**, and every own check passed
([runs/signoff-15.rst](runs/signoff-15.rst); the first release run, on
commit d233aed, is [runs/signoff-14.rst](runs/signoff-14.rst)); nothing is pending
([signoff/pending](signoff/pending) is empty).

| target (specification) | limit | measured | status |
|---|---|---|---|
| setup at SS with 5% OCV, func and shift | no violation | +10.3 ps worst (func SS) | met |
| hold at SS, TT, FF, func and shift, memory pins and scan paths included | no violation | +6.4 ps worst (shift FF) | met |
| SLVT share of cells | at most 28% | 5.9% | met |
| clock skew within a domain (SS) | at most 80 ps | core 45.2, cap 37.0, ring 8.9 ps | met |
| clock insertion delay (SS) | at most 350 ps | core 259.3, cap 254.1, ring 181.3 ps | met |
| hold buffers | under 10% of cell area | 1.87% (1,284 cells: 1,092 clock tree, 186 routing, 6 ECO) | met |
| static IR drop per rail (estimate, typical-only memory views) | at most 2% | VDD 1.06%, VSS 1.50% | met |
| result latency after the last beat | at most 2,400 cycles | 1,078 cycles | met |
| sustained workload | 540,000 candidates/s | 540,000 | met |
| outline (frozen at RTL freeze) | at most 31,061.3 um2 | 31,061 um2, 215.838 x 143.910 um | met |
| DRC, LVS, routing | clean | clean (antenna: no kit rules) | met |

The goals of 2.1 against 2.0.1, set before the runs in
[signoff/ratid.toml](signoff/ratid.toml) and the targets script:

| figure | 2.0.1 | 2.1 | goal | status |
|---|---|---|---|---|
| standard-cell power on the workload at TT (estimate) | 12.850 mW | 9.288 mW (-27.7%) | at most 10.280 mW | met |
| `power_mw` (estimate) | 106.95 mW | 103.39 mW | at most 104.38 mW | met |
| hold-buffer area | 4.08% | 1.87% | at most 3.0% | met |
| cell area | 5,892.7 um2 | 5,621.1 um2 | not above 2.0.1 | met |
| SLVT share of cells | 11.4% | 5.9% | not above 2.0.1 | met |
| outline, pins, pin order, memory placement | 2.0's | unchanged, LEF byte-equal to 2.0's | unchanged | met |

Other figures of 2.1: 37,181 placed standard cells (taps, fill and decap
excluded), 57 clock gates, 320,195 um of wire, leakage 0.035 mW at TT
(2.0.1: 0.056 mW). The breakdowns of both releases by kind of cell, clock
domain and unit are in [runs/power-01.rst](runs/power-01.rst) and
[runs/power-02.rst](runs/power-02.rst), with the runs that failed on the
way; [runs/gates-21.png](runs/gates-21.png) shows the new gates' registers.
[doc/release.rst](doc/release.rst) gives the commands that rebuild each
release from its own commit.

### What changed since 2.0.1

- **RTL.** `rtl/`, `model/`, `tb/` and `tests/cases/` hold 2.0.1's function
  (`thr_w` resets to 13), and the testbench and cases are the locked 2.0.1
  ones. The replay, the prefix top, both correlators, both scorers, the
  decision, the result queue and the four narrowband units gate the clocks
  of their enable-loaded registers through `ratid_clock_gate`, with the
  rule and the arguments for each group in [doc/plan.rst](doc/plan.rst).
  No port, record or cycle changes; the locked bench passes on the RTL and
  the netlists.
- **Power.** Registers 5.22 to 2.77 mW, clock trees 2.97 to 2.21 mW,
  other logic 4.20 to 3.83 mW; the gates themselves take 0.15 mW.
- **Hold buffers.** 1,891 of 3,169 hold buffers were trimmed on the routed
  layout, each keeping 8 ps of hold slack without it in both modes at SS,
  TT and FF; a buffer that drives a memory pin or has under 60 ps of setup
  slack stays.
- **Recovery.** 4,181 cells moved to RVT or LVT, with 10 ps of setup slack
  at SS and 8 ps of hold slack kept on every changed cell's paths. It gave
  0.087 mW, less than planned, and took worst setup from +25.9 to +10.3 ps.
- **Spares.** Every ring field of n bits pairs each register with its own
  free NAND2 and NOR2 within 16 um (2.0.1 fell short on six fields); the
  ring mix holds eight of each. 68 clusters, 1,328 cells, 170.0 um2.
- **Review.** The power plan's review found one serious fault, an
  estimate that did not reach the goal, and eight minor ones
  ([doc/design_review.rst](doc/design_review.rst), rows 38 to 46).

CI (`.ci/run`) on a clean clone of commit 6642d5d with an empty HOME
passed 8 of 8 steps in 6 min 12 s: install, model and cases, the locked
bench with coverage and mutants, placement with spares, equivalence, the
floorplan and spare check, the same check failing on the damaged copy, and
the early sign-off.

### Open

Nothing in sign-off, and the project's own checks pass on the 2.1
layout.
Memory power is taken as sign-off takes it: each memory's own Liberty
view, plus the locked `macro_mw`, so the drop is judged at about 92 mW of
memories ([doc/layout.rst](doc/layout.rst)). The known limitations are in
[doc/integration.rst](doc/integration.rst) and
[doc/release.rst](doc/release.rst):
- The threshold-voltage recovery saved 0.087 mW against an estimate of
  about 0.2 mW, under the plan's 1% bar, and leaves +10.3 ps of setup
  slack at SS.
- The locked bench reads its cases from `build/ratid-2.0.1/src/tests/cases`,
  where `make` copies `tests/cases` before each run.
- A tone within about 4 dB of a weak real cell hides it.
- The weakest WCDMA capture clears `thr_w` by 0.18 of the line statistic,
  and WCDMA with LTE is named WCDMA in 1 of 40 seeds where 2.0 named OFDM.
- The memory views are typical-only.
- Seven mutants of sign-off's draw survive, and an eighth in some runs,
  none of them visible at the ports; two floor mutants survive with an
  argument.
- A spare flop serves only its own clock domain, and the capture pins on
  the notch's vertical edge lie more than 20 um from the nearest spare.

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
| `constraints/` | SDC for the functional and scan shift modes |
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
| `make signoff` | every stage to GDS and the views, the whole sign-off with `--record` and `--release`, the floor mutants, the views check and the own checks |
| `make power-breakdown` | the standard-cell power of a sign-off run by kind of cell, clock domain and unit (`POWER_RUN` names the run) |
| `make gates-picture` | the clock gates of 2.1 and their registers on the routed layout |
| `make wcdma-rates` | the choice of `thr_w` and the WCDMA rates of 2.0 and 2.0.1 in the model |
| `make spares` | the spare map of the routed layout, held to the plan (`make spares-picture` draws the clusters) |
| `make floor-mutants` | RTL mutants of the prefix floor through the bench |
| `make views` | GDS, LEF, Liberty by mode and corner, netlist, SPEF and SDC |
| `make views-check` | holds the views against the routed block |
| `make proof` | formal proof behind mutant 97's argument |

`bash .ci/run` is what CI runs on every landing.
