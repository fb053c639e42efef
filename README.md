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

The RTL, model, bench and cases of `main` now hold release 2.0.1's
function (`thr_w` resets to 13), and the layout that `make` builds from
them is work toward release 2.1. The figures below are those of release
2.0.1, from its own commit.

Release 2.0.1, commit 37d3a16: the routed 2.0 layout with the reset value
of `thr_w` lowered from 16 to 13 by a metal-only ECO on spare cells.
`make signoff` ran as one command on a clean checkout of that commit
(72 minutes on this machine): it built release 2.0 from synthesis to GDS and
its views and signed it off, then applied the ECO to the rebuilt 2.0
database, built the 2.0.1 views and signed 2.0.1 off with its own
configuration ([signoff/ratid_201.toml](signoff/ratid_201.toml)), each
with `--record` and `--release` and the own checks. The verdict of all
four sign-off runs is **SIGNOFF PASS**, with nothing pending
([signoff/pending](signoff/pending) is empty):
[runs/signoff-12.rst](runs/signoff-12.rst) (record) and
[runs/signoff-13.rst](runs/signoff-13.rst) (release). The figures below
come from the 2.0.1 runs and the own checks of the same build; every one
equals 2.0's to the reported digit.

| target (specification) | limit | measured | status |
|---|---|---|---|
| setup at SS with 5% OCV, func and shift | no violation | +25.8 ps worst (func SS) | met |
| hold at SS, TT, FF, func and shift, memory pins and scan paths included | no violation | +5.9 ps worst (shift FF) | met |
| SLVT share of cells | at most 28% | 11.4% | met |
| clock skew within a domain (SS) | at most 80 ps | core 42.6, cap 10.8, ring 10.6 ps | met |
| clock insertion delay (SS) | at most 350 ps | core 225.3, cap 258.4, ring 173.9 ps | met |
| hold buffers | under 10% of cell area | 4.08% (3,092 cells: 1,944 clock tree, 1,147 routing, 1 ECO) | met |
| static IR drop per rail (estimate, typical-only memory views) | at most 2% | VDD 1.10%, VSS 1.52% | met |
| result latency after the last beat | at most 2,400 cycles | 1,078 cycles | met |
| sustained workload | 540,000 candidates/s | 540,000 | met |
| outline (frozen at RTL freeze) | at most 31,061.3 um2 | 31,061 um2, 215.838 x 143.910 um | met |
| DRC, LVS, routing | clean | clean (antenna: no kit rules) | met |
| ECO size (2.0.1's goals) | 0 cells added, removed, resized, moved; at most 11 nets rerouted | 0, 0, 0, 0; 11 | met |
| frozen against 2.0 | base layers, ports, pins, pin order, outline, V7 to M9 | 0 changes | met |

Other figures of 2.0.1: 40,740 placed standard cells (taps, fill and
decap excluded), 5,892.7 um2 of cells, 58.1% utilization of the L,
322,107 um of wire, 107.0 mW on the workload at TT (estimate). The LEF
abstract is byte-equal to that of 2.0, 1.1 and 1.0.1.
[doc/release.rst](doc/release.rst) gives the commands that rebuild each
release from its own commit.

### What changed since 2.0

- **Fault.** At `thr_w` 16 the WCDMA chip-rate line test missed WCDMA
  cells at the bench's own levels: in the model, 2 to 6 of 40 seeds of
  each WCDMA class. The new capture `wcdma_missed` (line statistic 15.75)
  fails the bench on the 2.0 RTL
  ([runs/eco-201-rates.rst](runs/eco-201-rates.rst)).
- **Fix.** `thr_w` resets to 13, chosen on seeds 1 to 40 by
  `model/evaluate_wcdma.py`. On seeds 101 to 140 every WCDMA capture at
  the bench's levels is found (2.0: 108 of 120), and no other class is
  reported as WCDMA or changes its code, but for one capture of WCDMA with
  LTE, now named WCDMA instead of OFDM. The RTL, model, bench and case
  changes were the patch in `eco/` of commit 37d3a16, whose `rtl/` and
  flow were 2.0's, so that its `make` rebuilt the 2.0 database first.
- **ECO.** `eco/patch.tcl` of that commit swaps the four changed ring
  defaults for spare gates of cluster ringn3 (three NAND2, one NOR2, 1.1
  to 3.7 um from their registers) and routes only the 11 changed nets
  with every other net held ([runs/eco-201.rst](runs/eco-201.rst)). The
  review of the fix plan found no serious fault and three minor ones
  ([doc/design_review.rst](doc/design_review.rst), rows 35 to 37).
- **Views.** The Liberty views of 2.0.1 are in `views/2.0.1/` of commit 37d3a16;
  they differ from 2.0's by at most 1.8 ps, on the ring's ports and two
  scan inputs.

Release 2.0 (commit 2ca84ee) was signed off from its own clean checkout
with the same figures ([runs/signoff-10.rst](runs/signoff-10.rst),
[runs/signoff-11.rst](runs/signoff-11.rst)); what it changed against
release 1.1 follows.

### What changed since 1.1

- **RTL.** The prefix floor test, patched into the 1.0.1 layout by
  release 1.1's ECO, is now in `rtl/`, `model/`, `tb/` and `tests/`
  (frozen at commit 6ad909c, [runs/rtl-freeze.rst](runs/rtl-freeze.rst)).
  The bench, coverage and sign-off's mutants run on it, and 31 RTL
  mutants of the floor logic (`make floor-mutants`) replace the fault
  table that 1.1 took from a model replay: 29 are caught, and 2 survive
  with a written argument ([doc/testbench.rst](doc/testbench.rst)).
- **Spares.** 66 clusters of spare cells, 1,256 cells and 162.5 um2
  (2.8% of the cell area), with 131 spare scan flops. Every register of
  the scorers, the decision, the ring, the configuration copy and the
  capture port lies within 16 um of a cluster of its region's mix and
  clock, and every row point within 16 um of some cluster. The plan is in
  [doc/layout.rst](doc/layout.rst); its review found eight faults, all
  fixed before the layout ([doc/design_review.rst](doc/design_review.rst),
  rows 27 to 34). The floorplan check in CI holds the spares to the plan
  and was seen to fail on a copy with a cluster removed and an input
  left open; `make spares` writes the map
  ([runs/spares-01.rst](runs/spares-01.rst)).
  [doc/integration.rst](doc/integration.rst) describes a metal-only fix.
- **Layout.** Same outline, pins, pin order, memory placement, grid and
  clock structure. The scan stitch now walks each band in turn (it had
  sorted by x first), which took the wire from 393,444 to 322,090 um;
  chains hold 379 and 380 flops (1.1: 364 to 409). The scorer rows are no
  longer full: the fullest 10 um bin at the scorers holds 73.2% cells
  against 95.8% in 1.1.

Against release 1.1 (its signing run and own checks):

| figure | 1.1 | 2.0 | why worse, where it is |
|---|---|---|---|
| setup func SS / TT / FF (ps) | +20.0 / +225.0 / +278.9 | +25.8 / +198.6 / +223.9 | TT and FF: the worst path is now a scan link from a lockup latch to the cap reset synchronizer, timed in func mode at the core period |
| hold func SS / TT / FF (ps) | +26.9 / +20.4 / +13.3 | +30.9 / +21.0 / +12.7 | FF: a spare flop's scan link into the 30 kHz scorer |
| setup shift SS / TT / FF (ps) | +4,296.7 / +4,431.8 / +4,508.6 | +4,307.2 / +4,447.3 / +4,523.0 | |
| hold shift SS / TT / FF (ps) | +10.4 / +5.6 / +3.0 | +30.9 / +19.6 / +5.9 | |
| drop VDD / VSS | 1.07% / 1.52% | 1.10% / 1.52% | VDD: 0.03 points; the block has 6.3% more cells, spares and hold buffers among them |
| SLVT share of cells | 11.6% | 11.4% | |
| hold buffers | 2.87% | 4.08% | the scan links between neighbours are shorter, so more shift paths fall under the hold margin |
| skew SS core / cap / ring (ps) | 31.1 / 32.0 / 24.9 | 42.6 / 10.8 / 10.6 | core: the spread from the earliest register to the latest memory clock pin |
| insertion SS core / cap / ring (ps) | 210.3 / 231.6 / 211.3 | 225.3 / 258.4 / 173.9 | cap: its delay toward core_clk ended 45.6 ps after core_clk's register mean once routed (1.0.1: 31.9 ps); core: the latest memory pin |
| standard cells | 38,327 | 40,740 | 1,256 spares and 1,003 more hold buffers |
| cell area | 5,658.4 um2 | 5,892.7 um2 | spares 162.5 um2, hold buffers +98 um2 |
| utilization of the L, routed | 57.2% | 58.1% | the same |
| power on the workload at TT (estimate) | 106.9 mW | 107.0 mW | |

CI (`.ci/run`) on a clean clone of commit b5a6144 with an empty HOME
passed 11 of 11 steps in 6 min 4 s: model, bench on the 2.0 RTL with
coverage and mutants, the 2.0.1 model and cases, the 2.0.1 bench, the
2.0.1 bench failing on the 2.0 RTL as it must, placement with spares,
equivalence, the floorplan and spare check, the same check failing on the
damaged copy, and the early sign-off.

### Open

Nothing in sign-off, and the project's own checks pass on the 2.0 and
2.0.1 layouts.
Memory power is taken as sign-off takes it: each memory's own Liberty
view, plus the locked `macro_mw`, so the drop is judged at about 92 mW of
memories ([doc/layout.rst](doc/layout.rst)). The known limitations are in
[doc/integration.rst](doc/integration.rst) and
[doc/release.rst](doc/release.rst):
- A tone within about 4 dB of a weak real cell hides it.
- Tones near the level at which they just pass the threshold still set a
  flag now and then.
- The weakest WCDMA capture clears the new `thr_w` by 0.18 of the line
  statistic, weak WCDMA 3 dB under the bench's level is still missed in 1
  of 40 seeds, and WCDMA with LTE is named WCDMA in 1 of 40 where 2.0
  named OFDM.
- Ring bits 10 to 14 (`thr30`) have one NAND2 spare left within the
  plan's reach after the fix.
- The memory views are typical-only.
- Six mutants of sign-off's draw survive, none of them visible at the
  ports, and two floor mutants survive with an argument.
- A spare flop serves only its own clock domain, and the capture pins on
  the notch's vertical edge lie more than 20 um from the nearest spare.

## Hand-off views

`make views` builds the GDS, the LEF abstract, late and early Liberty timing
models for `func` and `shift` at SS, TT and FF, the netlist with its scan chains, SPEF
and the SDC of each mode into `build/ratid/views/` from the routed
database. The LEF and the Liberty files are also committed in
[views/](views/), and sign-off's `rebuilt` check proves them equal to the
ones just built. The views of release 2.0.1 are in its commit 37d3a16
(`views/2.0.1/`). `make views-check` holds the views against the routed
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
| `make wcdma-rates` | the choice of `thr_w` and the WCDMA rates of 2.0 and 2.0.1 in the model |
| `make spares` | the spare map of the routed layout, held to the plan (`make spares-picture` draws the clusters) |
| `make floor-mutants` | RTL mutants of the prefix floor through the bench |
| `make views` | GDS, LEF, Liberty by mode and corner, netlist, SPEF and SDC |
| `make views-check` | holds the views against the routed block |
| `make proof` | formal proof behind mutant 97's argument |

`bash .ci/run` is what CI runs on every landing.
