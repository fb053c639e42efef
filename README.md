# ratid: RAT identification engine

`ratid` names the radio access technology (GSM, WCDMA, OFDM at 15 kHz, NR
at 30 kHz, NB-IoT, or none) of one candidate carrier per capture in a handset
modem's cell scanner. A capture of 4,096 complex samples arrives on a 128-bit
valid/ready port on `cap_clk`. The engine replays it on `core_clk`
(1,105.92 MHz, or 1,228.8 MHz at the faster grade) through cyclic-prefix
correlators, a decimating filter with narrowband tests and a chip-rate line
detector, scores the results and sends one 64-bit record per capture. A
daisy-chained register ring on `ring_clk` sets its thresholds and weights.
It is one flat block in ASAP7, with an L-shaped outline whose notch holds
the digital front end or, in its rectangular derivative, a slot under it.

Three blocks are built from this repository, with the same function at
the ports:

- **3.0** (`ratid`), with eight `fakeram_256x64` capture memories and ten
  `fakeregfile_128x64` bin memories (18 macros) in the L, one layout signed
  off at 1,105.92 MHz and at the 1,228.8 MHz grade;
- **the wide-memory derivative** (`ratid_wide`, release 3.1), with four
  `fakeram_256x128` capture memories in place of the eight (14 macros), in
  3.0's outline and pins, signed off at 1,105.92 MHz. Only its capture
  buffer differs (`rtl/wide/`), and `make VARIANT=wide ...` builds it;
- **the rectangular derivative** (`ratid_rect`, release 3.2), 3.0's RTL and
  18 memories in a 225.18 x 112.59 um rectangle (2:1) that sits under the
  front end, with the capture port and its clocks on the top edge, signed
  off at 1,105.92 MHz. `make VARIANT=rect ...` builds it.

![routed layout of 3.0, release 3.2.1 (make routed-picture on the build of commit 70dda10, byte-equal to the release run's)](runs/routed-321.png)

## Targets and results

**Status: all three blocks signed off (release 3.2.1).** `make signoff`
on a clean clone of commit 7cee067 with `build/` empty and an empty `HOME`
built the three blocks from synthesis to GDS and views in 115 minutes
and gave SIGNOFF PASS eight times, with `--record` and `--release` under
each of the four configurations; the views and constraints rebuilt equal
to the committed ones, and every own check of the three blocks passed
([runs/signoff-22.rst](runs/signoff-22.rst)). Release 3.2.1 makes the
hand-off constraints read outside the repository and judges clock skew and
insertion over the registers and memory clock pins together; its layouts
are built again ([doc/release.rst](doc/release.rst)).

Sign-off is the machine's `signoff` command: only SIGNOFF PASS counts.
3.0 is judged under [signoff/ratid.toml](signoff/ratid.toml) and
[signoff/ratid_1228.toml](signoff/ratid_1228.toml), the wide derivative
under [signoff/ratid_wide.toml](signoff/ratid_wide.toml) and the
rectangular one under [signoff/ratid_rect.toml](signoff/ratid_rect.toml).
The figures below are from that run (commit 7cee067); the commits after it
change only documents, records and comments.
[runs/release-32.rst](runs/release-32.rst) compares 3.0 with the
rectangular derivative at 1,105.92 MHz by path group, bus wire, clock tree,
power by kind and unit, drop map and congestion, and
[runs/release-31.rst](runs/release-31.rst) 3.0 with the wide one, both on
the 3.2 layouts.

| target | limit or goal | 3.0 at 1,105.92 MHz | 3.0 at 1,228.8 MHz | wide at 1,105.92 MHz | rectangle at 1,105.92 MHz |
|---|---|---|---|---|---|
| sign-off verdict, `--record` and `--release` | SIGNOFF PASS | PASS | PASS | PASS | PASS |
| setup at SS, func / shift (worst of setup and recovery) | no violation | +69.7 / +707.8 ps | +10.1 / +617.4 ps | +10.0 / +841.7 ps | +10.1 / +744.3 ps |
| hold at SS, TT, FF, both modes | no violation | +3.1 ps (FF) | +3.1 ps (FF) | +3.6 ps (shift FF) | +3.7 ps (FF) |
| transition at SS | at most the library's 320 ps | 318.8 ps at worst | 318.8 ps at worst | 266.1 ps at worst | 284.2 ps at worst |
| SLVT share of cells | at most 28%, goal 10% | 8.4% | same layout | 4.4% | 5.6% |
| skew / insertion over registers and memory clock pins at SS (sign-off SPEF), core, cap, ring; TT and FF lower | at most 80 / 350 ps at each corner | 35.7/313.3, 15.7/298.6, 10.0/244.9 ps | same layout | 37.8/310.6, 19.2/287.4, 11.1/255.4 ps | 41.4/310.2, 14.4/310.0, 29.4/301.5 ps |
| hold-buffer area | at most 3.0% | 2.21% | same layout | 2.02% | 2.81% |
| standard-cell power on the workload at TT (estimate) | goals 10.1 mW at 1,105.92 MHz, 11.2 mW at 1,228.8 MHz | 9.617 mW | 10.672 mW | 9.258 mW | 9.461 mW |
| `power_mw` (estimate) | goals 104.2 / 115.4 mW | 103.72 mW | 114.89 mW | 102.81 mW | 103.66 mW |
| cell area | goal 6,050 um2 (every plan) | 5,892.7 um2 | same layout | 5,878.8 um2 | 5,837.5 um2 |
| static drop VDD / VSS (estimate) | at most 2% | 1.30% / 1.50% | 1.44% / 1.66% | 1.09% / 1.50% | 1.20% / 1.47% |
| rate / latency | 540,000 per second (600,000 at the grade) / at most 2,400 cycles | 540,000 / 1,080 cycles | 600,000 goal met / 1,080 cycles | 540,000 / 1,081 cycles | 540,000 / 1,080 cycles |
| outline | the L; the rectangle: at most 25,466.0 um2, 2:1 within 1% | the L, 25,466.1 um2 | same | the L | 225.18 x 112.59 um, 2.000:1, 25,353.0 um2 |
| pins, pin order | 3.0's | LEF byte-equal to 2.0's | same | equal to 3.0's, obstructions aside (`make VARIANT=wide lef-compare`) | 3.0's names, directions and order on the new edges (`make VARIANT=rect lef-compare`) |
| memories | | 18 | 18 | 14 | 18 |

Power and drop figures rest on the memories' typical-only views and are
estimates. The wide derivative's memory power in the drop is its limits' 8 mW
for each `fakeram_256x128`; the rectangle's is 3.0's.

### Open

- No target of any block is open: each one in the table above is met, and
  [signoff/pending](signoff/pending) lists nothing.
- The reference pins in `constraints/*_references.sdc` hold only for the
  layout that they were written from. Any later change to a layout, a
  metal-only fix included, needs `make reference-pins` and new views, and
  `make reference-check` fails until then. Sign-off's `sdc` check passed a
  pin 1.5 ps from its mean and failed one 3.6 ps from it
  ([runs/constraints-01.rst](runs/constraints-01.rst)).
- The hand-off SDC files are read with the block's netlist loaded, since
  the reference pins are register clock pins inside it. For a parent that
  times the block by its Liberty views, [doc/integration.rst](doc/integration.rst)
  lists the budgets and the mean arrivals that they count from.
- On the 3.2 layouts, the rectangle's capture write data ran from the
  corridor between the capture blocks to both ends of the capture row: 320
  um of routed wire on the average bit against 3.0's 195 um, with 12.0 ps
  left on its longest path, and the global route over the inner capture
  banks overflowed on 203 gcell edges (150 on M6), against 25 in 3.0,
  which the detailed route cleared ([runs/release-32.rst](runs/release-32.rst)).
  These were not measured again on the 3.2.1 layouts, which route with 0
  violations.
- The rectangle's first layout left one decision register 16.3 um from its
  spare clusters and one spare flop 11.5 um from its cluster's centre, and
  failed the spare checks; its region clusters now keep 3 um of their reach
  and its spares are locked from the clock-tree stage on, which adds 13
  clusters and 39 um2 against the first layout.
- The 5% gate before the detailed route is met only after the clock trees
  in 3.0 and the wide derivative; the rectangle meets it with ideal clocks
  too ([runs/rect-placed-01.rst](runs/rect-placed-01.rst),
  [runs/wide-placed-01.rst](runs/wide-placed-01.rst)).
- Hold keeps +3.1 ps (3.0), +3.6 ps (wide) and +3.7 ps (rectangle) at
  FF. A top that times a block flat may read hold inside it a few ps worse.
- 3.0's worst transition at SS is 318.8 ps (`hold5475/Y`) against the
  library's 320 ps: met, with 1.2 ps to spare.
- The derivatives' worst setup at 1,105.92 MHz is about +10 ps, the bound
  of their threshold-voltage recovery; the router's timer reads them 10 to
  12 ps more pessimistically.
- With memory models whose read data go unknown on an idle edge, both
  capture buffers and the workload on 3.0 and the wide derivative pass
  (`make xmem`); the buffers then drive s1 and s2 unknown in the last words
  of a pass while `data_valid` is high, which no record uses
  ([doc/testbench.rst](doc/testbench.rst)). The other bench tests, the
  netlist runs and sign-off's gate-level runs use the project's models.
- The wide capture buffer serves the four-lane replay only (every block is
  built with four lanes).
- Mutant 0 of sign-off's draw on 3.0 (`square_q[42]` stuck at 0) survives
  the locked bench at 1,228.8 MHz and is caught at 1,105.92 MHz and by
  `make unit`. [doc/testbench.rst](doc/testbench.rst) argues the other
  survivors.
- The limitations of 2.1 in [doc/integration.rst](doc/integration.rst)
  stand.

## Hand-off views

`make views` builds the GDS, the LEF abstract, late and early Liberty timing
models for `func` and `shift` at SS, TT and FF, the netlist with its scan
chains, SPEF and the SDC of each mode into `build/ratid/views/` from the
routed database. The SDC files read each other from their own folder with
standard SDC and Tcl only: read a grade file (`ratid_func.sdc`,
`ratid_shift.sdc`, `ratid_func_1228.sdc`, `ratid_shift_1228.sdc`; in the
derivatives `ratid_wide_func.sdc` and so on) with the netlist loaded, and
its port budgets count from the block's reference pins, the register clock
pins nearest the mean clock arrival
([doc/constraints.rst](doc/constraints.rst)); `make VARIANT=wide views` and `make VARIANT=rect views` do
the same for the derivatives in `build/ratid_wide/views/` and
`build/ratid_rect/views/`. The LEF and the Liberty files are committed in
[views/](views/) (3.0), [views/wide/](views/wide/) and
[views/rect/](views/rect/), and sign-off's `rebuilt` check proves them
equal to the ones just built.
The views of release 2.0.1 are in its commit 37d3a16 (`views/2.0.1/`), and
those of 2.0 in commit 2ca84ee. `make views-check` holds the views against
the routed block. [doc/integration.rst](doc/integration.rst) has what the
top level needs to place, clock, feed and test each block, and
[doc/release.rst](doc/release.rst) the release notes.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification: [plan](doc/plan.rst), [interface](doc/interface.rst), [algorithms](doc/algorithms.rst), [design review](doc/design_review.rst), [constraints](doc/constraints.rst), [integration notes](doc/integration.rst), [verification](doc/verification.rst), [testbench](doc/testbench.rst), [own checks](doc/checks.rst) |
| `rtl/` | RTL, one module per file; `rtl/wide/` holds the derivative's capture buffer and bank, `rtl/macros/` the project's models of the three memories |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | self-checking testbench (twelve runs) and the clock-gate simulation model |
| `constraints/` | SDC for the functional and scan shift modes: a grade file for each block and grade, each block's reference pins, the mode files and the common file, which read each other from their own folder |
| `flow/` | layout configuration and hook scripts (floorplan, pins, macros, grid, spares, scan, clock tree, repair) |
| `scripts/`, `tests/` | floorplan and spare checks, target measurements, scan shift simulation, four-state reset check, floor mutants, formal proof |
| `signoff/` | sign-off configurations of the three blocks, the specification's limits and the list of open items |
| `views/` | the committed LEF and Liberty views, generated by `make views`; `views/wide/` and `views/rect/` the derivatives' |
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
| `make signoff` | the three blocks: every stage to GDS and the views (the three layouts side by side), then for each block in turn the whole sign-off with `--record` and `--release` under each of its configurations, and its views check and own checks beside the next block's sign-off (the reference check on every block; with the floor mutants, the proof and the damaged views, targets and reference copies on 3.0, the LEF comparison on the derivatives, the damaged floorplan copy on the rectangle) |
| `make VARIANT=wide TARGET`, `make VARIANT=rect TARGET` | any target below on a derivative, in `build/ratid_wide/` or `build/ratid_rect/` |
| `make unit`, `make unit-fault` | the line detector and the wide capture buffer against their own references, and their failing copies |
| `make VARIANT=wide lef-compare` | the wide derivative's LEF against 3.0's: outline, pins and pin order, obstructions aside |
| `make VARIANT=rect lef-compare` | the rectangle's LEF against 3.0's: pin names, order, direction and use (`lef-compare-fault` on damaged copies) |
| `make VARIANT=rect floorplan-check-rect-fault` | the floorplan check on a damaged copy of the rectangle, which it must fail |
| `make xmem`, `make xmem-fault` | both capture buffers and the workload on 3.0 and the wide derivative with memories that go unknown on an idle edge, and failing copies |
| `make stale`, `make stale-fault` | the locked bench with random values in every dead register behind a closed clock gate, and its failing copy |
| `make power-breakdown` | the standard-cell power of a sign-off run by kind of cell, clock domain and unit (`POWER_RUN` names the run) |
| `make gates-picture` | the clock gates of 2.1 and their registers on the routed layout |
| `make wcdma-rates` | the choice of `thr_w` and the WCDMA rates of 2.0 and 2.0.1 in the model |
| `make spares` | the spare map of the routed layout, held to the plan (`make spares-picture` draws the clusters) |
| `make floor-mutants` | RTL mutants of the prefix floor through the bench |
| `make views` | GDS, LEF, Liberty by mode and corner, netlist, SPEF and SDC |
| `make views-check` | holds the views against the routed block, and reads each shipped grade file from an empty folder as sign-off reads it (`views-check-fault` on a damaged copy) |
| `make handoff-sdc` | reads each grade file from an empty folder of the block's SDC files against the synthesized netlist, as the views check does |
| `make reference-pins`, `make reference-check` | write a block's reference file from its routed layout; hold the committed pins within 1 ps of the mean clock arrival (`reference-check-fault` on a damaged copy) |
| `make targets`, `make targets-fault` | SLVT share, skew and insertion over registers and memory clock pins, hold buffers, outline; the same on parasitics with one memory clock pin made late, which it must fail |
| `make proof` | formal proof behind mutant 97's argument |

`bash .ci/run` is what CI runs on every landing: the install, the model, the
bench on the RTL, the stale-value run, the unit tests, the runs with
unknown memory reads and their failing copies, and for 3.0 synthesis and
placement, the hand-off constraints read from an empty folder, equivalence,
the floorplan check and its failing copy and sign-off's early run under
`signoff/ratid_1228.toml`, followed by the same steps for the wide
derivative and for the rectangle (with its damaged floorplan copy and LEF
comparison faults). On a clean clone of commit 7cee067 with an empty
`HOME`, run beside the release run, it passed 26 of 26 steps in 10 min
29 s.