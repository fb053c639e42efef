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

Release 1.1, commit cb27597: the 1.0.1 layout with the prefix floor test
patched in by a functional ECO. Figures come from the seventh whole
sign-off run (`signoff run signoff/ratid_eco.toml --record`,
[runs/signoff-07.rst](runs/signoff-07.rst), recorded in
[runs/signoff.csv](runs/signoff.csv)) on the layout that commit 59a3ac7
builds, which commit cb27597 builds too, and from the project's own checks
on that layout. `--release` passed on it
([runs/signoff-08.rst](runs/signoff-08.rst)). The verdict is **SIGNOFF
PASS**, with nothing pending ([signoff/pending](signoff/pending) is
empty).

| target (specification) | limit | measured | status |
|---|---|---|---|
| setup at SS with 5% OCV, func and shift | no violation | +20.0 ps worst (func SS) | met |
| hold at SS, TT, FF, func and shift, memory pins and scan paths included | no violation | +3.0 ps worst (shift FF) | met |
| SLVT share of cells | at most 28% | 11.6% | met |
| clock skew within a domain (SS) | at most 80 ps | core 31.1, cap 32.0, ring 24.9 ps | met |
| clock insertion delay (SS) | at most 350 ps | core 210.3, cap 231.6, ring 211.3 ps | met |
| hold buffers | under 10% of cell area | 2.87% (2,089 cells: 941 clock tree, 1,127 routing, 21 ECO) | met |
| static IR drop per rail (estimate, typical-only memory views) | at most 2% | VDD 1.07%, VSS 1.52% | met |
| result latency after the last beat | at most 2,400 cycles | 1,078 cycles | met |
| sustained workload | 540,000 candidates/s | 540,000 | met |
| outline (frozen at RTL freeze) | at most 31,061.3 um2 | 31,061 um2, 215.838 x 143.910 um | met |
| DRC, LVS, routing | clean | clean (antenna: no kit rules) | met |
| ECO size (goals of the ECO) | 750 added, 11 removed, 0 moved or resized, 1,200 nets | 694, 11, 0, 0, 1,096 nets | met |
| frozen against 1.0.1 | ports, pins, pin order, outline, placement, clock tree | unchanged but for the listed cells | met |

Other figures of that run: 38,327 placed standard cells (taps, fill and
decap excluded), 5,658.4 um2 of cells, 106.9 mW on the workload at TT
(estimate). Release 1.0.1 (commit d2b6a3c,
[runs/signoff-06.rst](runs/signoff-06.rst)) and release 1.0 (commit
ab106fc) stay buildable; [doc/release.rst](doc/release.rst) keeps their
notes. `make` still builds the 1.0.1 database from `rtl/` and `flow/`, and
the ECO is a stage on it.

### What changed since 1.0.1

- A DC or in-band tone no longer sets the prefix flags. A flag now also
  needs the normalized correlation to fall `floor_depth` octaves (new ring
  field, bits 124:122, default 3) under the threshold in some window of
  both numerologies ([doc/algorithms.rst](doc/algorithms.rst)). In the
  model, on seeds not used to choose the default, tones set a flag in 4 of
  2,400 captures (1.0.1: 1,793), and detection of every technology
  without a tone is unchanged ([runs/eco-11-rates.rst](runs/eco-11-rates.rst)).
  The patched bench failed 11 of 12 runs on the 1.0.1 RTL
  ([runs/eco-11-tones.rst](runs/eco-11-tones.rst)).
- The change is two patches in [eco/](eco/) that make applies to a copy
  of the sources, and a functional ECO on the routed 1.0.1 database
  ([runs/eco-11.rst](runs/eco-11.rst)): 104 registers and their cones,
  694 cells added, 11 removed, none moved or resized, 1,096 nets
  rerouted, with the 1.0.1 cells locked. The LEF abstract is byte-equal
  to 1.0.1's; the 1.1 Liberty views are in [views/1.1/](views/1.1/).
- The review of the change before its RTL
  ([doc/design_review.rst](doc/design_review.rst), rows 17 to 26) found
  that one floor per numerology let an LTE cell under a tone be reported
  as NR; both flags now take both floors.
- The formal proof behind mutant 97's argument is in
  [tests/formal/](tests/formal/) (`make proof`).

### Open

Nothing in sign-off, and the project's own checks pass on the 1.1 layout.
The 1.0.1 configuration still passes its whole sign-off on the 1.0.1
layout rebuilt from scratch ([runs/signoff-09.rst](runs/signoff-09.rst)).
`make signoff` runs both; its pieces were run one by one for this release,
not as one command from a clean checkout. Memory power
is taken as sign-off takes it: each memory's own Liberty view, plus the
locked `macro_mw`, so the drop is judged at about 92 mW of memories
([doc/layout.rst](doc/layout.rst)). The known limitations are in
[doc/integration.rst](doc/integration.rst) and
[doc/release.rst](doc/release.rst):
- A tone within about 4 dB of a weak real cell hides it.
- Tones near the level at which they just pass the threshold still set a
  flag now and then.
- WCDMA is detected with about 1 dB of margin at the default thresholds.
- The memory views are typical-only.
- Seven mutants of sign-off's draw survive, none of them visible at the
  ports.

## Hand-off views

`make views` builds the GDS, the LEF abstract, late and early Liberty timing
models for `func` and `shift` at SS, TT and FF, the netlist with its scan chains, SPEF
and the SDC of each mode into `build/ratid/views/` from the routed
database. The LEF and the Liberty files are also committed in
[views/](views/), and sign-off's `rebuilt` check proves them equal to the
ones just built. `make views-check` holds the views against the routed
block. Release 1.1's views come from `make eco-views` into
`build/ratid-1.1/views/`: the LEF equals 1.0.1's, and its Liberty files are
committed in [views/1.1/](views/1.1/). [doc/integration.rst](doc/integration.rst) has what the top level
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
| `flow/` | layout configuration and hook scripts (floorplan, pins, macros, grid, scan, clock tree, repair) |
| `scripts/`, `tests/` | floorplan check, target measurements, scan shift simulation, four-state reset check |
| `signoff/` | sign-off configuration, the specification's limits and the list of open items |
| `views/` | the committed LEF and Liberty views, generated by `make views` |
| `eco/` | release 1.1: the RTL patch, the model, bench and case patch, and the ECO's scripts |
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
| `make signoff` | every stage to GDS, the whole sign-off and the own checks, of 1.0.1 and then of the 1.1 ECO |
| `make views` | GDS, LEF, Liberty by mode and corner, netlist, SPEF and SDC |
| `make views-check` | holds the views against the routed block |
| `make eco-gds`, `make eco-views` | release 1.1: the patched sources, their synthesis and the ECO on the routed 1.0.1 layout, and its views |
| `make eco-bench`, `make eco-rates` | bench, coverage and mutants of the patched sources; the floor depth's choice and rates in the model |
| `make proof` | formal proof behind mutant 97's argument |

`bash .ci/run` is what CI runs on every landing.
