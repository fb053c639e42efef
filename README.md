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

![routed layout of 3.0](runs/routed.png)

## Targets and results

**Status: all three blocks signed off.** `make signoff` on a clean clone of
commit dba450b with `build/` empty and an empty `HOME` built the three
blocks from synthesis to GDS and views in 145 minutes and gave SIGNOFF
PASS eight times, with `--record` and `--release` under each of the four
configurations; the views rebuilt equal to the committed ones, and every
own check of the three blocks passed
([runs/signoff-21.rst](runs/signoff-21.rst)). The LEF and Liberty views of
3.0 and of the wide derivative came out byte-equal to those of 3.1's
release run.

Sign-off is the machine's `signoff` command: only SIGNOFF PASS counts.
3.0 is judged under [signoff/ratid.toml](signoff/ratid.toml) and
[signoff/ratid_1228.toml](signoff/ratid_1228.toml), the wide derivative
under [signoff/ratid_wide.toml](signoff/ratid_wide.toml) and the
rectangular one under [signoff/ratid_rect.toml](signoff/ratid_rect.toml).
The figures below are from that run (commit dba450b).
[runs/release-32.rst](runs/release-32.rst) compares 3.0 with the
rectangular derivative at 1,105.92 MHz by path group, bus wire, clock tree,
power by kind and unit, drop map and congestion, and
[runs/release-31.rst](runs/release-31.rst) 3.0 with the wide one.

| target | limit or goal | 3.0 at 1,105.92 MHz | 3.0 at 1,228.8 MHz | wide at 1,105.92 MHz | rectangle at 1,105.92 MHz |
|---|---|---|---|---|---|
| sign-off verdict, `--record` and `--release` | SIGNOFF PASS | PASS | PASS | PASS | PASS |
| setup at SS, func / shift (worst of setup and recovery) | no violation | +68.7 / +741.5 ps | +10.1 / +651.1 ps | +10.3 / +841.6 ps | +10.0 / +752.0 ps |
| hold at SS, TT, FF, both modes | no violation | +2.2 ps (shift FF) | +2.2 ps (shift FF) | +3.3 ps (shift FF) | +6.8 ps (shift FF) |
| transition at SS | at most the library's 320 ps | 306.5 ps at worst | 306.5 ps at worst | 265.6 ps at worst | 275.6 ps at worst |
| SLVT share of cells | at most 28%, goal 10% | 9.0% | same layout | 5.8% | 6.2% |
| skew / insertion at SS (sign-off SPEF), core, cap, ring | at most 80 / 350 ps | 35.0/313.3, 19.1/302.3, 6.3/242.8 ps | same layout | 36.0/308.4, 17.5/286.4, 10.7/257.8 ps | 40.0/302.9, 17.3/303.5, 28.7/295.6 ps |
| hold-buffer area | at most 3.0% | 1.97% | same layout | 2.10% | 2.82% |
| standard-cell power on the workload at TT (estimate) | goals 10.1 mW at 1,105.92 MHz, 11.2 mW at 1,228.8 MHz | 9.569 mW | 10.619 mW | 9.340 mW | 9.507 mW |
| `power_mw` (estimate) | goals 104.2 / 115.4 mW | 103.67 mW | 114.84 mW | 102.89 mW | 103.71 mW |
| cell area | goal 6,050 um2 (every plan) | 5,869.0 um2 | same layout | 5,894.2 um2 | 5,839.3 um2 |
| static drop VDD / VSS (estimate) | at most 2% | 1.66% / 1.50% | 1.84% / 1.66% | 1.06% / 1.50% | 1.13% / 1.47% |
| rate / latency | 540,000 per second (600,000 at the grade) / at most 2,400 cycles | 540,000 / 1,080 cycles | 600,002 / 1,080 cycles | 540,000 / 1,081 cycles | 540,000 / 1,080 cycles |
| outline | the L; the rectangle: at most 25,466.0 um2, 2:1 within 1% | the L, 25,466.1 um2 | same | the L | 225.18 x 112.59 um, 2.000:1, 25,353.0 um2 |
| pins, pin order | 3.0's | LEF byte-equal to 2.0's | same | equal to 3.0's, obstructions aside (`make VARIANT=wide lef-compare`) | 3.0's names, directions and order on the new edges (`make VARIANT=rect lef-compare`) |
| memories | | 18 | 18 | 14 | 18 |

Power and drop figures rest on the memories' typical-only views and are
estimates. The wide derivative's memory power in the drop is its limits' 8 mW
for each `fakeram_256x128`; the rectangle's is 3.0's.

### Open

- No target of any block is open: each one in the table above is met, and
  [signoff/pending](signoff/pending) lists nothing.
- The rectangle's capture write data runs from the corridor between the
  capture blocks to both ends of the capture row: 320 um of routed wire on
  the average bit against 3.0's 195 um, with 12.0 ps left on its longest
  path. The global route over the inner capture banks overflows on 203
  gcell edges (150 on M6), against 25 in 3.0; the detailed route clears
  them with 0 violations ([runs/release-32.rst](runs/release-32.rst)).
- The rectangle's first layout left one decision register 16.3 um from its
  spare clusters and one spare flop 11.5 um from its cluster's centre, and
  failed the spare checks; its region clusters now keep 3 um of their reach
  and its spares are locked from the clock-tree stage on, which adds 13
  clusters and 39 um2 against the first layout.
- The 5% gate before the detailed route is met only after the clock trees
  in 3.0 and the wide derivative; the rectangle meets it with ideal clocks
  too ([runs/rect-placed-01.rst](runs/rect-placed-01.rst),
  [runs/wide-placed-01.rst](runs/wide-placed-01.rst)).
- Hold keeps +2.2 ps (3.0), +3.3 ps (wide) and +6.8 ps (rectangle) in
  shift at FF. A top that times a block flat may read hold inside it a few
  ps worse.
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
routed database; `make VARIANT=wide views` and `make VARIANT=rect views` do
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
| `constraints/` | SDC for the functional and scan shift modes, one entry file for each grade |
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
| `make signoff` | the three blocks: every stage to GDS and the views (the three layouts side by side), then for each block in turn the whole sign-off with `--record` and `--release` under each of its configurations, and its views check and own checks beside the next block's sign-off (with the floor mutants and the proof on 3.0, the LEF comparison on the derivatives, the damaged floorplan copy on the rectangle) |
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
| `make views-check` | holds the views against the routed block |
| `make proof` | formal proof behind mutant 97's argument |

`bash .ci/run` is what CI runs on every landing: the install, the model, the
bench on the RTL, the stale-value run, the unit tests, the runs with
unknown memory reads and their failing copies, and for 3.0 synthesis and
placement, equivalence, the floorplan check and its failing copy and
sign-off's early run under `signoff/ratid_1228.toml`, followed by the same
steps for the wide derivative and for the rectangle (with its damaged
floorplan copy and LEF comparison faults). On a clean clone of commit
d7fb006 with an empty `HOME` it passed 23 of 23 steps in 11 min 43 s.
