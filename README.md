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

Release 1.0.1, commit d2b6a3c. Figures come from the sixth whole sign-off
run (`signoff run signoff/ratid.toml --record`,
[runs/signoff-06.rst](runs/signoff-06.rst), recorded in
[runs/signoff.csv](runs/signoff.csv)) on the layout of commit 53ec094,
and from the project's own checks on the same layout. The layout that
commit d2b6a3c builds is the same (equal netlist and SPEF, and a GDS equal
but for its time stamps), and `signoff run signoff/ratid.toml --release`
passed on it. The verdict is **SIGNOFF PASS**, with nothing pending
([signoff/pending](signoff/pending) is empty).

| target (specification) | limit | measured | status |
|---|---|---|---|
| setup at SS with 5% OCV, func and shift | no violation | +20.2 ps worst (func SS) | met |
| hold at SS, TT, FF, func and shift, memory pins and scan paths included | no violation | +3.1 ps worst (shift FF) | met |
| SLVT share of cells | at most 28% | 11.8% | met |
| clock skew within a domain (SS) | at most 80 ps | core 31.1, cap 32.0, ring 24.9 ps | met |
| clock insertion delay (SS) | at most 350 ps | core 210.3, cap 231.6, ring 211.3 ps | met |
| hold buffers | under 10% of cell area | 2.92% (2,089 cells: 941 clock tree, 1,127 routing, 21 ECO) | met |
| static IR drop per rail (estimate, typical-only memory views) | at most 2% | VDD 1.07%, VSS 1.52% | met |
| result latency after the last beat | at most 2,400 cycles | 1,078 cycles | met |
| sustained workload | 540,000 candidates/s | 540,000 | met |
| outline (frozen at RTL freeze) | at most 31,061.3 um2 | 31,061 um2, 215.838 x 143.910 um | met |
| DRC, LVS, routing | clean | clean (antenna: no kit rules) | met |

Other figures of that run: 32,136 cells after synthesis, 37,644 placed
standard cells (taps, fill and decap excluded), 5,564.7 um2 of cells, die
215.838 x 143.910 um, 106.9 mW on the workload at TT (estimate), slack by
mode and corner in [runs/signoff-06.rst](runs/signoff-06.rst). The RTL is
frozen at commit 63e5744 ([runs/rtl-freeze.rst](runs/rtl-freeze.rst)).
Flat timing across a hierarchy does not apply: the block is one flat
level.

Release 1.0 (commit ab106fc, [runs/signoff-04.rst](runs/signoff-04.rst))
stays buildable from its commit; [doc/release.rst](doc/release.rst) keeps
its notes.

### What changed since 1.0

- Every output is driven by a buffer at its pin. In 1.0, `scan_out[2]`
  ran 300 um from its chain's last flop with 41.5 fF of wire at the pin;
  now no output has more than 1.3 fF.
- The timing models come as a late and an early view for each mode and
  corner, and `make views-check` passes: every clock-to-output, setup and
  hold arc agrees with the block within 3 ps or 1%. The cause of 1.0's
  errors was the model writer, which leaves out the wire after the last
  cell and gives one arc from the latest path, and the check, which read
  the tables without the model's pin capacitance
  ([runs/views-01.rst](runs/views-01.rst)).
- The memory grids keep the core straps 0.54 um from each memory, so
  that the rail beside each lower capture bank is fed
  ([runs/signoff-05.rst](runs/signoff-05.rst)), and the port buffers are
  kept from the last repair.
- Mutant 97 is analysed: it cannot change a record at the ports
  ([doc/testbench.rst](doc/testbench.rst)).

### Open

Nothing in sign-off, and the project's own checks pass. Memory power is
taken as sign-off takes it: each memory's own Liberty view, plus the
locked `macro_mw`. A capture bank is topped up to the specification's
4 mW. A register file draws about 5.9 mW from its view, about twice the
specification's 3 mW, since sign-off can add to a view's power but not
replace it. The drop is therefore judged at about 92 mW of memories
([doc/layout.rst](doc/layout.rst)). The known limitations of the design
are in [doc/integration.rst](doc/integration.rst) and
[doc/release.rst](doc/release.rst):
- WCDMA is detected with about 1 dB of margin at the default thresholds.
- DC and in-band tones set both prefix flags.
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
| `flow/` | layout configuration and hook scripts (floorplan, pins, macros, grid, scan, clock tree, repair) |
| `scripts/`, `tests/` | floorplan check, target measurements, scan shift simulation, four-state reset check |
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
| `make floorplan-check` | holds the placed design to the floorplan and scan targets |
| `make equiv` | proves the synthesized netlist equal to the RTL |
| `make early` | constraints and taps of the placed design |
| `make signoff` | every stage to GDS, the whole sign-off and the own checks |
| `make views` | GDS, LEF, Liberty by mode and corner, netlist, SPEF and SDC |
| `make views-check` | holds the views against the routed block |

`bash .ci/run` is what CI runs on every landing.
