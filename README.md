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

Release 3.0: one layout for two speed grades,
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

**Status: signed off at both grades.** `make signoff` on a clean clone of
commit bc7bfc7 with `build/` empty ran for 98 minutes and gave SIGNOFF
PASS four times, with `--record` and `--release` under both
configurations; the views rebuilt equal to the committed ones, and every
own check passed (floor mutants, views, targets at both grades, scan shift
of 16 chains, reset check, spares, floorplan, the stale-value run, the
proof) ([runs/signoff-19.rst](runs/signoff-19.rst)). Two earlier release
runs failed: on commit 835d2a5 the spare check
([runs/signoff-17.rst](runs/signoff-17.rst)), and on commit ca08b63
sign-off's `electrical` check on one scan-enable pin, 323.6 ps of
transition at SS against 320 ps
([runs/signoff-18.rst](runs/signoff-18.rst)); the slew stage of the
routed-layout ECO (commit d91eeab) sized its driver up.

Figures below are from the run on commit bc7bfc7, with 2.1's from its
release run (commit 6642d5d, [runs/signoff-15.rst](runs/signoff-15.rst)).
[runs/release-30.rst](runs/release-30.rst) compares the two at both clocks
by path group, clock tree, power by kind and unit.

| target | limit or goal | 2.1 at 1,105.92 MHz (signed off) | 3.0 at 1,105.92 MHz | 3.0 at 1,228.8 MHz |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS |
| setup at SS, func / shift | no violation | +10.3 / +716.5 ps | +68.7 / +741.5 ps | +10.1 / +651.1 ps |
| hold at SS, TT, FF, both modes | no violation | +6.4 ps | +2.2 ps (shift FF) | +2.2 ps (shift FF) |
| transition at SS | at most the library's 320 ps | met | 306.5 ps at worst | 306.5 ps at worst |
| SLVT share of cells | at most 28%, goal 10% | 5.9% | 9.0% | same layout |
| skew / insertion at SS (sign-off SPEF) | at most 80 / 350 ps | core 36.6/318.3, cap 13.5/297.1, ring 11.4/270.6 ps | core 35.0/313.3, cap 19.1/302.3, ring 6.3/242.8 ps | same layout |
| hold-buffer area | at most 3.0% | 1.87% | 1.97% | same layout |
| standard-cell power on the workload at TT (estimate) | goals 10.1 mW at 1,105.92 MHz, 11.2 mW at 1,228.8 MHz | 9.288 mW | 9.569 mW | 10.619 mW |
| `power_mw` (estimate) | goals 104.2 / 115.4 mW | 103.39 mW | 103.67 mW | 114.84 mW |
| cell area | goal 6,050 um2 | 5,621.1 um2 | 5,869.0 um2 | same layout |
| static drop VDD / VSS (estimate) | at most 2% | 1.06% / 1.50% | 1.66% / 1.50% | 1.84% / 1.66% |
| rate / latency | 600,000 per second at the grade / at most 2,400 cycles | 540,000 / 1,078 cycles | 540,000 / 1,080 cycles | 600,002 / 1,080 cycles |
| outline, pins, LEF | unchanged | 2.0's | LEF byte-equal to 2.0's | same |

Power and drop figures rest on the memories' typical-only views and are
estimates. The skew and insertion figures of releases before 3.0 came from
a targets script that timed the trees without wires
([runs/clock-01.rst](runs/clock-01.rst)); 2.1's are given here with wires.

### Open

- No target of 3.0 is open: each one in the table above is met in the
  signed-off run, and [signoff/pending](signoff/pending) lists nothing.
- The 5% gate before the detailed route (-40.7 ps at 0.8138 ns): on the
  sized placement of the release build (ideal clocks) the capture FIFO's
  scan link reads -45.4 ps and the 30 kHz correlator -43.6 ps, 4.7 and
  2.9 ps beyond it; on the database after the clock tree and its repair no
  group misses (worst +2.4 ps in the router's timer)
  ([runs/signoff-19.rst](runs/signoff-19.rst)).
- Hold keeps +2.2 ps in shift at FF, on a scan path. A top that times the
  block flat may read hold inside it a few ps worse than the block does
  alone.
- Mutant 0 of sign-off's draw (`square_q[42]` stuck at 0) survives the
  locked bench at 1,228.8 MHz and is caught at 1,105.92 MHz; the unit test
  of the line detector (`make unit`, in CI) catches it.
  [doc/testbench.rst](doc/testbench.rst) argues the other survivors.
- Release 2.1 rebuilds from its commit: `make views` on a clean clone of
  6642d5d gave a LEF and twelve Liberty views byte-equal to those committed
  there; its sign-off runs were not repeated
  ([doc/release.rst](doc/release.rst) gives the commands).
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
| `make unit`, `make unit-fault` | the line detector against its own reference, and its failing copy |
| `make stale`, `make stale-fault` | the locked bench with random values in every dead register behind a closed clock gate, and its failing copy |
| `make power-breakdown` | the standard-cell power of a sign-off run by kind of cell, clock domain and unit (`POWER_RUN` names the run) |
| `make gates-picture` | the clock gates of 2.1 and their registers on the routed layout |
| `make wcdma-rates` | the choice of `thr_w` and the WCDMA rates of 2.0 and 2.0.1 in the model |
| `make spares` | the spare map of the routed layout, held to the plan (`make spares-picture` draws the clusters) |
| `make floor-mutants` | RTL mutants of the prefix floor through the bench |
| `make views` | GDS, LEF, Liberty by mode and corner, netlist, SPEF and SDC |
| `make views-check` | holds the views against the routed block |
| `make proof` | formal proof behind mutant 97's argument |

`bash .ci/run` is what CI runs on every landing: the install, the model, the bench on
the RTL, the stale-value run, the unit test and its failing copy, synthesis
and placement, equivalence, the floorplan check and its failing copy, and
sign-off's early run under `signoff/ratid_1228.toml`. On a clean clone of
commit 6a07795 with an empty `HOME` it passed 11 of 11 steps in 6 min 33 s.
