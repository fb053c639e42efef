Release 3.2.1
=============

Release 3.2.1 makes the constraints that travel with each block's views
readable where the top level reads them, and judges the clock targets over
every clock sink. The RTL, memories, outlines, pins, port budgets and
limits of 3.0, the wide derivative and the rectangle are those of 3.2; the
three layouts are built again, because the flow now times the port budgets
from reference pins of its own.

The three blocks are signed off. ``make signoff`` ran as one command on a
clean checkout of commit 7cee067 with ``build`` empty, in 115 minutes: it
built the three layouts side by side, and the whole sign-off with
``--record`` and ``--release`` under ``signoff/ratid.toml``,
``signoff/ratid_1228.toml``, ``signoff/ratid_wide.toml`` and
``signoff/ratid_rect.toml`` gave SIGNOFF PASS eight times; the views and
constraint files rebuilt equal to the committed ones and every own check
of the three blocks passed (``runs/signoff-22.rst``). The LEF abstracts are
those of 3.2; the Liberty views are new.

What changed
------------

* Constraints: each block has its own grade files
  (``ratid_func.sdc``, ``ratid_shift.sdc``, ``ratid_func_1228.sdc`` and
  ``ratid_shift_1228.sdc`` for 3.0; ``ratid_wide_func.sdc``,
  ``ratid_wide_shift.sdc``; ``ratid_rect_func.sdc``,
  ``ratid_rect_shift.sdc``) and a reference file that names, for each
  clock, the register clock pin whose early and late arrival lie nearest the
  registers' mean early and late arrival at SS, TT and FF. Every port
  budget counts from that pin (``-reference_pin``). The files read each
  other from their own folder, with standard SDC and Tcl only; nothing is
  read by a path from the working folder or from the sign-off command.
  ``make reference-pins`` writes the reference files from the routed
  layouts, and ``make reference-check`` holds them within 1 ps.
* Flow: synthesis and the layout before the clock trees time the budgets
  from the clock edge; after the trees the flow and the ECO sessions
  choose their own reference pins and read the constraints from a copy of
  their folder, so that a layout never depends on the committed pins.
* Checks: the views check reads each shipped grade file from an empty
  folder of the shipped SDC files and holds it equal to sign-off's read
  (``make handoff-sdc`` does the same in CI on the synthesized netlist);
  the targets check judges skew and insertion over the registers and the
  memory clock pins together, and ``make targets-fault``,
  ``make reference-check-fault`` and the SDC fault of
  ``make views-check-fault`` show each failing.
* Documents: resets, the ring's wait after its reset, the ring clock's
  stops, ``cap_ready``'s cases and the three stale figures of the
  specification (``doc/interface.rst``, ``doc/constraints.rst``,
  ``doc/algorithms.rst``).

Figures
-------

From the release run (``runs/signoff-22.rst``); estimates where they rest
on the memories' typical-only views. Skew and insertion count the
registers and memory clock pins together, at SS.

.. list-table::
   :header-rows: 1

   * - figure
     - 3.0 at 1,105.92 MHz
     - 3.0 at 1,228.8 MHz
     - wide at 1,105.92 MHz
     - rectangle at 1,105.92 MHz
     - limit or goal
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup, worst (func SS)
     - +69.7 ps
     - +10.1 ps
     - +10.0 ps
     - +10.1 ps
     - no violation
   * - hold, worst (FF)
     - +3.1 ps
     - +3.1 ps
     - +3.6 ps
     - +3.7 ps
     - no violation
   * - standard-cell power (estimate)
     - 9.617 mW
     - 10.672 mW
     - 9.258 mW
     - 9.461 mW
     - 10.1 mW (11.2 mW at the grade)
   * - cell area
     - 5,892.7 um2
     - same layout
     - 5,878.8 um2
     - 5,837.5 um2
     - 6,050 um2
   * - SLVT share / hold buffers
     - 8.4% / 2.21%
     - same layout
     - 4.4% / 2.02%
     - 5.6% / 2.81%
     - 10% / 3.0%
   * - skew / insertion, ``core_clk``
     - 35.7 / 313.3 ps
     - same layout
     - 37.8 / 310.6 ps
     - 41.4 / 310.2 ps
     - 80 / 350 ps
   * - static drop VDD / VSS (estimate)
     - 1.30% / 1.50%
     - 1.44% / 1.66%
     - 1.09% / 1.50%
     - 1.20% / 1.47%
     - 2%

Known limitations
-----------------

* The reference pins hold for the layout that they were written from: any
  later change to a layout needs ``make reference-pins`` and new views.
* 3.0's worst transition at SS is 318.8 ps against the library's 320 ps.
* Hold keeps +3.1 to +3.7 ps at FF on the three blocks.

Release 3.2
===========

Release 3.2 adds the rectangular derivative ``ratid_rect`` beside 3.0 and
the wide-memory derivative, for a chip that places the digital front end
above the engine across its whole width. It is 3.0's design (RTL, 18
memories, ports, clocks, modes and port budgets) in a rectangle of
225.18 x 112.59 um, twice as wide as tall and 25,353.0 um2 against the L's
25,466.0 um2. The capture port and its clocks stand on the top edge, the
result port and the ring on the bottom edge and the resets and test pins
on the left edge. It is built and signed off at the specification's clocks
(1,105.92 MHz) under ``signoff/ratid_rect.toml``.

The three blocks are signed off. ``make signoff`` ran as one command on a
clean checkout of commit dba450b with ``build`` empty, in 145
minutes: it built the three layouts side by side, and the whole sign-off
with ``--record`` and ``--release`` under ``signoff/ratid.toml``,
``signoff/ratid_1228.toml``, ``signoff/ratid_wide.toml`` and
``signoff/ratid_rect.toml`` gave SIGNOFF PASS eight times; the views
rebuilt equal to the committed ones and every own check of the three
blocks passed (``runs/signoff-21.rst``). The LEF and Liberty views of 3.0
and of the wide derivative are byte-equal to those of 3.1's release run.

What changed
------------

* Outline and floorplan: ``make VARIANT=rect`` takes the slot from
  ``RATID_SLOT`` and lays the block out in three bands, the capture banks
  in one row under the top edge with a corridor for the ingest between the
  two sets, a logic band, and the bin memories along the bottom edge with
  the scorers to their right (``doc/plan.rst``, Derivative in a
  rectangular outline). 3.0's and the wide derivative's die, rows,
  macros, pins, grid and blockages are unchanged.
* Spares: the rectangle's region clusters keep 3 um of their reach for the
  registers' later moves, and its spares are locked from the clock-tree
  stage on.
* Sign-off: ``signoff/ratid_rect.toml`` with the rectangle's feed points;
  the L's feed points moved from ``signoff/ratid_common.toml`` into
  ``signoff/ratid_l_power.toml``, with the same points.
* Checks: the floorplan, targets and views checks hold the rectangle, a
  damaged copy of its floorplan must fail the check, and its LEF is held to
  3.0's pin names, directions and order. ``flow/report_buses.tcl`` reports
  the memory buses' wire.
* Tests: memory models whose read data go unknown on an idle edge, selected
  by a define (``tests/xmem/``); with them both capture buffers' unit tests
  and the workload on 3.0 and the wide derivative pass, and copies that use
  a memory output late fail. A unit test of 3.0's capture buffer, and
  capture resets in each cycle of a read pair in the wide buffer's test.
* Make: ``make signoff`` builds the three layouts side by side (8, 6 and 4
  threads) and runs each block's own checks beside the next block's
  sign-off.

Figures
-------

From the release run (``runs/signoff-21.rst``; ``runs/release-32.rst``
compares the rectangle with 3.0 at 1,105.92 MHz); estimates where they rest
on the memories' typical-only views.

.. list-table::
   :header-rows: 1

   * - figure
     - 3.0 at 1,105.92 MHz
     - rectangle at 1,105.92 MHz
     - limit or goal
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup, worst (func SS)
     - +68.7 ps
     - +10.0 ps
     - no violation
   * - hold, worst (shift FF)
     - +2.2 ps
     - +6.8 ps
     - no violation
   * - standard-cell power (estimate)
     - 9.569 mW
     - 9.507 mW
     - 10.1 mW
   * - ``power_mw`` (estimate)
     - 103.67 mW
     - 103.71 mW
     - 104.2 mW
   * - cell area
     - 5,869.0 um2
     - 5,839.3 um2
     - 6,050 um2
   * - SLVT share / hold buffers
     - 9.0% / 1.97%
     - 6.2% / 2.82%
     - 10% / 3.0%
   * - skew / insertion at SS, ``core_clk``
     - 35.0 / 313.3 ps
     - 40.0 / 302.9 ps
     - 80 / 350 ps
   * - static drop VDD / VSS (estimate)
     - 1.66% / 1.50%
     - 1.13% / 1.47%
     - 2%
   * - rate / latency
     - 540,000 / 1,080 cycles
     - 540,000 / 1,080 cycles
     - 540,000 / 2,400 cycles
   * - die
     - the L, 25,466.1 um2
     - 225.18 x 112.59 um, 25,353.0 um2
     - at most 25,466.0 um2, 2:1 within 1%

Known limitations
-----------------

* The rectangle is signed off at 1,105.92 MHz only.
* Its capture write data runs 65% longer than 3.0's and keeps 12.0 ps on
  its longest path; the global route overflows on 203 gcell edges over the
  inner capture banks, which the detailed route clears
  (``runs/release-32.rst``).
* Hold keeps +6.8 ps in shift at FF, and the hold buffers take 2.82% of
  the cell area against the 3.0% goal.

Release 3.1
===========

Release 3.1 adds the wide-memory derivative ``ratid_wide`` beside 3.0, for
chips whose capture memories come as ``fakeram_256x128`` only. Its capture
buffer is four ``fakeram_256x128`` (one capture per pair, one beat per
row) in place of eight ``fakeram_256x64``, and everything else is 3.0's:
function at the ports, the ten bin memories, clocks, modes, port budgets,
outline, pins and pin order. It is built and signed off at the
specification's clocks (1,105.92 MHz) under ``signoff/ratid_wide.toml``,
whose limits take 8 mW for each wide memory in the static drop.

Both blocks are signed off. ``make signoff`` ran as one command on a
clean checkout of commit 742167e with ``build`` empty, in 135 minutes: it
built both layouts side by side, and the whole sign-off with ``--record``
and ``--release`` under ``signoff/ratid.toml``, ``signoff/ratid_1228.toml``
and ``signoff/ratid_wide.toml`` gave SIGNOFF PASS six times; the views
rebuilt equal to the committed ones and every own check of both blocks
passed (``runs/signoff-20.rst``).

3.0 stays as it was. Its synthesized netlist, rebuilt with the shared
flow, is byte-equal to that of 3.0's release run, and so are its routed
DEF, LEF and twelve Liberty views.

What changed
------------

* RTL: ``rtl/wide/ratid_capture_buffer.v`` and ``rtl/wide/ratid_capture_bank.v``
  replace 3.0's two files in the derivative's file list
  (``design_wide.json``). Word W of a capture lies in bank ``W[0] xor W[6]``,
  row ``W[8:1]``; the s2 word is read one cycle ahead, the upper halves of
  s0 and s1 are held in registers, and the data comes three cycles after
  the issue (``doc/plan.rst``, Derivative with wide capture memories).
  The record comes one cycle later, after 1,081 cycles.
* Make: ``VARIANT=wide`` builds the derivative in ``build/ratid_wide/``
  on six threads, and ``make signoff`` builds both blocks side by side and
  signs each in turn.
* Flow and checks: the scripts read both capture memories' views, the
  macro script puts each wide memory where a stack of narrow ones stood,
  the grid straps whichever memories are placed, and the memory derate
  names only loaded views. The floorplan check counts the memories by
  master, the views check takes each block's SDC, and a LEF comparison
  holds the derivative's abstract to 3.0's.
* ECO: the slew check prints the rows it read against the report's cap and
  fails when a full report's last row is still inside the margin.
* Tests: a unit test of the wide capture buffer against its own reference
  (``make unit``), with a failing copy (``make unit-fault``); the
  stale-value run's groups of the derivative.

Figures
-------

From the release run (``runs/signoff-20.rst``), whose derivative layout is
that of its first build (``runs/release-31.rst`` compares it with 3.0 at
1,105.92 MHz); estimates where they rest on the memories' typical-only
views.

.. list-table::
   :header-rows: 1

   * - figure
     - 3.0 at 1,105.92 MHz
     - derivative at 1,105.92 MHz
     - limit or goal
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup, worst (func SS)
     - +68.7 ps
     - +10.3 ps
     - no violation
   * - hold, worst (shift FF)
     - +2.2 ps
     - +3.3 ps
     - no violation
   * - transition at SS
     - 306.5 ps at worst
     - 265.6 ps at worst
     - the library's 320 ps
   * - standard-cell power (estimate)
     - 9.569 mW
     - 9.340 mW
     - 10.1 mW
   * - ``power_mw`` (estimate)
     - 103.67 mW
     - 102.89 mW
     - 104.2 mW
   * - cell area
     - 5,869.0 um2
     - 5,894.2 um2
     - 6,050 um2
   * - SLVT share / hold buffers
     - 9.0% / 1.97%
     - 5.8% / 2.10%
     - 10% / 3.0%
   * - skew / insertion at SS, ``core_clk``
     - 35.0 / 313.3 ps
     - 36.0 / 308.4 ps
     - 80 / 350 ps
   * - static drop VDD / VSS (estimate)
     - 1.66% / 1.50%
     - 1.06% / 1.50%
     - 2%
   * - rate / latency
     - 540,000 / 1,080 cycles
     - 540,000 / 1,081 cycles
     - 540,000 / 2,400 cycles
   * - memories
     - 18
     - 14
     -

Known limitations
-----------------

* The derivative is signed off at 1,105.92 MHz only.
* Its sized placement with ideal clocks misses the 5% gate in the
  decimator (-61.5 ps against -45.2 ps); after the clock trees every group
  meets, the worst by +19.6 ps (``runs/wide-placed-01.rst``).
* The wide buffer serves the four-lane replay only, and the unit test does
  not run a memory model whose output goes unknown between reads
  (``doc/testbench.rst``).

Release 3.0
===========

Release 3.0 adds the speed grade of 1,228.8 MHz (``core_clk``; ``cap_clk``
307.2 MHz; 600,000 candidates per second) to 2.1's function, on the same
outline, pins, memories and LEF abstract, byte for byte 2.0's. One layout
serves both grades. It is built to the faster grade's constraints
(``constraints/ratid_func_1228.sdc`` and ``ratid_shift_1228.sdc``), which
differ from the specification's only in the two periods and what follows
from them, and the views carry the SDC of both grades, which sign-off's
``rebuilt`` proves equal to ``constraints/``.

It is signed off at both grades. ``make signoff`` ran as one command on a
clean checkout of commit bc7bfc7 with ``build`` empty, in 98 minutes: the
whole sign-off with ``--record`` and ``--release`` under
``signoff/ratid.toml`` and ``signoff/ratid_1228.toml`` gave SIGNOFF PASS
four times, the views rebuilt equal to the committed ones, and the floor
mutants, views check and own checks passed (``runs/signoff-19.rst``). Two
earlier release runs failed: on commit 835d2a5 the spare check (a spare
flop moved by the repair, ``runs/signoff-17.rst``), and on commit ca08b63
sign-off's ``electrical`` check, one scan-enable pin with 323.6 ps of
transition at SS against 320 ps (``runs/signoff-18.rst``). Each fix
changed the layout, and each was followed by a whole release run.

What changed since 2.1
----------------------

* RTL (``doc/plan.rst``, Speed grade of 1,228.8 MHz): a rank stage in the
  decision, a stage of threshold products in each scorer, a stage of tap
  sums in the decimator, a split AQ accumulator in the narrowband tests,
  and a result queue that loads its tail on every push, so that
  ``res_ready`` reaches only the head. The record comes after 1,080 cycles
  (2.1: 1,078); the function at the ports, the testbench and the cases are
  2.1's.
* Constraints: one set of mode files, with an entry file for each grade.
* Flow: built to 1,228.8 MHz; hold repair, trim and the threshold-voltage
  recovery run with their bounds at the grade (the recovery saves 0.25 mW,
  2.2%, and stays); every port keeps its own buffer; the spare flops are
  held from the repair once the tree stands.
* ECO: a slew stage after the recovery sizes up each driver whose load
  pin comes within 15 ps of its transition limit at SS, and the ECO fails
  on any pin over its limit.
* Checks: the targets script reads sign-off's SPEF; the stale-value run
  (``make stale``) and a unit test of the line detector (``make unit``)
  are new, with their failing copies.

Figures
-------

From the third release run, on commit bc7bfc7 (estimates where they rest
on the memories' typical-only views). ``runs/release-30.rst`` has the comparison by path
group, clock tree, power kind and unit.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1 at 1,105.92 MHz
     - 3.0 at 1,105.92 MHz
     - 3.0 at 1,228.8 MHz
     - limit or goal
   * - setup, worst (func SS)
     - +10.3 ps
     - +68.7 ps
     - +10.1 ps
     - no violation
   * - hold, worst (shift FF)
     - +6.4 ps
     - +2.2 ps
     - +2.2 ps
     - no violation
   * - transition at SS
     - met
     - 306.5 ps at worst
     - 306.5 ps at worst
     - the library's 320 ps
   * - standard-cell power (estimate)
     - 9.288 mW
     - 9.569 mW
     - 10.619 mW
     - 10.1 / 11.2 mW
   * - ``power_mw`` (estimate)
     - 103.39 mW
     - 103.67 mW
     - 114.84 mW
     - 104.2 / 115.4 mW
   * - cell area
     - 5,621.1 um2
     - 5,869.0 um2
     - the same
     - 6,050 um2
   * - SLVT share / hold buffers
     - 5.9% / 1.87%
     - 9.0% / 1.97%
     - the same
     - 10% / 3.0%
   * - static drop VDD / VSS (estimate)
     - 1.06% / 1.50%
     - 1.66% / 1.50%
     - 1.84% / 1.66%
     - 2%
   * - rate / latency
     - 540,000 / 1,078 cycles
     - 540,000 / 1,080 cycles
     - 600,002 / 1,080 cycles
     - 600,000 at the grade / 2,400 cycles

Known limitations
-----------------

* The sized placement misses the 5% gate by 4.7 ps (the capture FIFO's
  scan link) and 2.9 ps (the 30 kHz correlator); the layout after the
  clock tree meets it.
* Hold keeps +2.2 ps in shift at FF.
* Mutant 0 of sign-off's draw survives the locked bench at 1,228.8 MHz;
  the unit test of the line detector catches it.

Release 2.1
===========

Release 2.1 of ``ratid`` is the next base-layer revision: release 2.0.1's
function in the RTL, with the standard cells' power and area recovered at
their causes, from commit 6642d5d. Outline, pins, pin order, memory
placement, power grid and clock structure are 2.0's, and the LEF abstract
is byte for byte 2.0's, so the top level drops 2.1 in where 2.0.1 was.
``make signoff`` ran as one command on a clean checkout of that commit:
the whole sign-off with ``--record`` and with ``--release``, the floor
mutants, the views check and the own checks (``runs/signoff-15.rst``). The
first such run, on commit d233aed, passed both sign-off runs but failed a
floor mutant that the locked cases no longer reached; commit 6642d5d gives
the ``all_resets`` run a seed that reaches it (``runs/signoff-14.rst``).

What changed since 2.0.1
------------------------

* The RTL holds 2.0.1's function (``thr_w`` resets to 13), and the
  testbench and cases are 2.0.1's, now locked.
* 42 new clock gates hold 2,838 registers that load on an enable or whose
  value is read only under their pipeline's valid (:doc:`plan`, Power).
  No port, record or cycle at the ports changes.
* The repair times SS and FF with no hold margin beyond the SDC's, and a
  trim on the routed layout took out 1,891 of 3,169 hold buffers, each on
  paths that keep 8 ps of hold slack without it in both modes at every
  corner.
* A recovery on the routed layout moved 4,181 cells to RVT or LVT where
  every path through them keeps 10 ps of setup slack at SS and 8 ps of hold
  slack.
* Every ring field can take any new reset value from spares of the ring
  clusters within reach (:doc:`layout`).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1
     - 2.0.1
     - limit or goal
   * - standard-cell power on the workload at TT (estimate)
     - 9.288 mW
     - 12.850 mW
     - at most 10.280 mW
   * - power on the workload at TT (estimate)
     - 103.39 mW
     - 106.95 mW
     - at most 104.38 mW
   * - setup, worst (func SS)
     - +10.3 ps
     - +25.8 ps
     - no violation
   * - hold, worst (shift FF)
     - +6.4 ps
     - +5.9 ps
     - no violation
   * - static drop, VDD and VSS (estimate)
     - 1.06% and 1.50%
     - 1.10% and 1.52%
     - at most 2%
   * - SLVT share of cells
     - 5.9%
     - 11.4%
     - at most 11.4% (limit 28%)
   * - skew at SS (core, cap, ring)
     - 45.2, 37.0, 8.9 ps
     - 42.6, 10.8, 10.6 ps
     - at most 80 ps
   * - insertion at SS (core, cap, ring)
     - 259.3, 254.1, 181.3 ps
     - 225.3, 258.4, 173.9 ps
     - at most 350 ps
   * - hold buffers
     - 1.87% of the standard-cell area
     - 4.08%
     - at most 3.0% (limit 10%)
   * - cell area
     - 5,621.1 um2
     - 5,892.7 um2
     - not above 2.0.1's
   * - latency after the last beat, workload
     - 1,078 cycles, 540,000 candidates/s
     - the same
     - at most 2,400, at least 540,000

Views
-----

The LEF abstract is byte for byte 2.0's (``views/ratid.lef``). The twelve
Liberty views in ``views/`` are the 2.1 layout's; sign-off's ``rebuilt``
check proved them equal to those of the signing build. The top level sees
the block's clock arrivals later (``core_clk`` 282 ps at SS against
262 ps, as sign-off reads the mean register arrival), with the port arcs
moving with them, and about 3.6 mW less power to feed (:doc:`integration`).

Known limitations
-----------------

* The threshold-voltage recovery saved 0.087 mW, under the 1% bar that the
  plan sets for a measure, against its estimate of about 0.2 mW. It stays
  for its leakage at SS and its SLVT share, and it takes the worst setup
  slack at SS to its own bound of 10 ps.
* The locked testbench reads its cases from the folder where 2.0.1's
  patched sources stood (``build/ratid-2.0.1/src/tests/cases``); ``make``
  copies ``tests/cases`` there before each bench run.
* The gated registers hold stale values between candidates. Only the
  bench and the arguments in :doc:`plan` show that no output reads them.
* The limitations of 2.0.1 below stand, but for the ring spares.

Release 2.0.1
=============

Release 2.0.1 of ``ratid`` is the routed 2.0 layout with the reset value
of ``thr_w`` lowered from 16 to 13 by a change of metal alone, from
commit 37d3a16. At 16 the WCDMA line test missed WCDMA cells at the
bench's own levels (capture ``wcdma_missed``), and searches run on the
defaults until software writes the ring. Four spare gates of cluster
ringn3 take the place of the four ring defaults that change, and only the
11 nets that they touch were routed again. ``make signoff`` ran as one
command on a clean checkout of commit 37d3a16: it built 2.0 and signed it
off, applied the ECO and signed 2.0.1 off with ``--record``
(``runs/signoff-12.rst``) and with ``--release`` (``runs/signoff-13.rst``).
Both releases gave SIGNOFF PASS with nothing pending, and the views check
and the own checks passed on both.

What changed since 2.0
----------------------

* Ring default of ``thr_w`` (bits 23:16): 13, was 16. No other field,
  port, register or timing arc changes. The patch in ``eco/`` changes the
  RTL's ``DEFAULTS``, the model, the bench's copy of the defaults and the
  cases, and adds capture 37, ``wcdma_missed``, which the 2.0 RTL reports
  as no technology (``runs/eco-201-rates.rst``).
* In the model, on 40 seeds not used to choose the value, every WCDMA
  capture at the bench's levels is found (2.0: 108 of 120), and no other
  class is reported as WCDMA or changes its code, but for one capture of
  WCDMA with LTE (below).
* Layout: bits 16, 18 and 19 (0 to 1) take spare NAND2 gates and bit 20
  (1 to 0) a spare NOR2, all of ringn3, 1.1 to 3.7 um from their
  registers. The old gates stay placed with their outputs open. No cell
  was added, removed, moved or resized; sign-off's ``frozen`` check held
  base layers, ports, pins, pin order, outline and the layers V7, M8, V8
  and M9 to the 2.0 layout (``runs/eco-201.rst``).

Sign-off figures
----------------

Every figure of the table of release 2.0 below stands unchanged to the
reported digit: setup +25.8 ps (func SS), hold +5.9 ps (shift FF), drop
1.10% and 1.52%, SLVT 11.4%, skew 42.6, 10.8 and 10.6 ps, insertion
225.3, 258.4 and 173.9 ps, hold buffers 4.08%, power 107.0 mW (estimate).
The wire grew by 17 um to 322,107 um.

.. list-table::
   :header-rows: 1

   * - patch size
     - goal (set before the run)
     - result
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - at most 11
     - 11

Views
-----

The LEF abstract is byte for byte 2.0's (``views/ratid.lef``). The twelve
Liberty views of 2.0.1 are in ``views/2.0.1/``, with the names of 2.0's,
built by ``make eco-views`` from the patched layout; sign-off's
``rebuilt`` check proved them and the LEF equal to those of the signing
build, and ``make eco-views-check`` passed on them. They differ from 2.0's
on the arcs of the ring's ports and of two scan inputs, by at most 1.8 ps
(``ring_shift``'s setup at SS, whose path now meets the loads of the new
gates on the shift register's outputs), and nowhere else.

Spares
------

The fix used ``spare_ringn3_NAND2x1_1``, ``_2`` and ``_3`` and
``spare_ringn3_NOR2x1_3`` (``build/ratid-2.0.1/patch/spares_used.txt``,
which ``make eco-spares`` checks). Cluster ringn3 has one NAND2 and three
NOR2 left; the other 65 clusters are untouched.

Known limitations
-----------------

* In WCDMA with LTE, 2.0.1 names WCDMA where 2.0 named OFDM in 1 of 40
  seeds, since a tie of equal weights goes to WCDMA.
* The weakest WCDMA capture of the report seeds clears the new threshold
  by 0.18 of the line statistic; weak WCDMA 3 dB under the bench's level
  is still missed in 1 of 40.
* Ring bits 10 to 14 (``thr30``) now have one NAND2 spare within the
  plan's reach.
* Images that write 16 into ``thr_w`` keep 2.0's behaviour.
* The limitations of 2.0 below stand.

Release 2.0
===========

Release 2.0 of ``ratid`` is the next base-layer revision: release 1.1's
function in the RTL, spare cells designed into the layout for metal-only
fixes, and the layout built again from that RTL, from commit 2ca84ee.
``make signoff`` ran as one command on a clean checkout of that commit:
the whole sign-off with ``--record`` (``runs/signoff-10.rst``) and with
``--release`` (``runs/signoff-11.rst``) gave SIGNOFF PASS with nothing
pending, and the views check and the own checks passed. Outline, pins,
pin order and the LEF abstract are those of 1.1, so the top level can
drop 2.0 in where 1.1 was.

What changed since 1.1
----------------------

* The RTL, model, bench and cases hold the prefix floor test (1.1's two
  patches applied; RTL frozen at commit 6ad909c). The ring is as in 1.1.
* 31 RTL mutants of the floor logic run through the bench
  (``make floor-mutants``): 29 caught, 2 argued survivors. The bench's
  ``scan_clock`` run gained a depth step and ``all_resets`` uses seed 60.
* Spare cells: 66 clusters, 1,256 cells, 162.5 um2 (2.8% of the cell
  area), 131 spare scan flops on their regions' clocks, placed after
  global placement by ``flow/spares.tcl`` and held to the plan by the
  floorplan check in CI and by ``make spares`` on the routed layout
  (``runs/spares-01.rst``). :doc:`integration` describes a metal-only
  fix.
* The scan stitch walks each band in turn: 16 chains of 379 and 380
  flops, 322,090 um of wire against 393,444 um in 1.1.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup, worst (func SS)
     - +25.8 ps
     - no violation
   * - hold, worst (shift FF)
     - +5.9 ps
     - no violation
   * - static drop, VDD and VSS (estimate)
     - 1.10% and 1.52%
     - at most 2%
   * - SLVT share of cells
     - 11.4%
     - at most 28%
   * - skew at SS (core, cap, ring)
     - 42.6, 10.8, 10.6 ps
     - at most 80 ps
   * - insertion at SS (core, cap, ring)
     - 225.3, 258.4, 173.9 ps
     - at most 350 ps
   * - hold buffers
     - 4.08% of the standard-cell area
     - under 10%
   * - latency after the last beat
     - 1,078 cycles
     - at most 2,400
   * - workload
     - 540,000 candidates/s
     - at least 540,000
   * - outline
     - 215.838 x 143.910 um, 31,061 um2 (unchanged)
     - at most 31,061.3 um2
   * - power on the workload at TT (estimate)
     - 107.0 mW
     -

Views
-----

The LEF abstract is byte for byte the one of 1.0.1 and 1.1
(``views/ratid.lef``). The twelve Liberty views in ``views/`` are the 2.0
layout's, built by ``make views``; sign-off's ``rebuilt`` check proved them
and the LEF equal to the ones that the signing build made, and ``make
views-check`` passed on them.

Known limitations
-----------------

* The limitations of 1.1 below stand, but for the longer scorer chains.
* A spare flop serves only its own clock domain, and the capture pins on
  the notch's vertical edge lie more than 20 um from the nearest spare,
  behind the capture banks.
* Hold buffers take 4.08% of the cell area, up from 2.87%.
* Two floor mutants survive with a written argument (``compare_or_equal``,
  ``power_window_late``), and six of sign-off's draw, none of them visible
  at the ports (:doc:`testbench`).

Rebuilding the releases
-----------------------

Each release is rebuilt from its own commit in a clean clone, with
``build`` empty; the thread counts are those that ``tools/tools.mk``
pins. Release 2.1 is rebuilt from commit 6642d5d with ``make signoff``.
During release 3.0, ``make views`` on a clean clone of that commit with
``build`` empty built the 2.1 layout in 21 minutes, and its LEF and all
twelve Liberty views were byte-equal to the ones committed at 6642d5d, so
the layout rebuilds as signed; the sign-off runs of that rebuild were not
made. Sign-off's ``lock`` item
compares the project with the current lock, which now also holds the
faster grade's limits that the commit does not have, so it is expected to
fail there.

The testbench of these commits is 2.0's, or older. Their RTL, layout and
timing rebuild as signed, but sign-off's ``lock`` item, run now, fails
against the current lock, which holds release 2.0.1's testbench and
cases. ``main`` holds 2.0.1's function in ``rtl/``, ``model/``, ``tb/``
and ``tests/cases/``, and ``eco/`` is no longer part of it. Release 2.0.1
was rebuilt so from commit 37d3a16 with ``make eco-signoff``: its record
run passed 29 checks and failed ``lock`` alone, its release run passed 30
and failed ``lock`` alone, and every recorded figure equalled the signing
run's (``runs/power-01.rst``).

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - release
     - commit
     - commands
   * - 2.1
     - 6642d5d
     - ``make signoff`` (GDS, views, sign-off with ``--record`` and
       ``--release``, floor mutants, own checks)
   * - 2.0.1
     - 37d3a16
     - ``make signoff`` (2.0, then the ECO and 2.0.1, each with
       ``--record`` and ``--release`` and the own checks); ``make
       eco-gds eco-views`` alone gives the 2.0.1 layout and views
   * - 2.0
     - 2ca84ee
     - ``make signoff`` (GDS, views, sign-off with ``--record`` and
       ``--release``, own checks)
   * - 1.1
     - cb27597
     - ``make eco-gds eco-views``, then ``signoff run
       signoff/ratid_eco.toml -j 8 --out build/signoff/ratid_eco``
       (``runs/rebuild-11.rst``: 628 s to GDS, slack equal to the signing
       run)
   * - 1.0.1
     - d2b6a3c
     - ``make gds views``, then ``signoff run signoff/ratid.toml -j 8``
       (``runs/signoff-09.rst`` rebuilt it from the unchanged flow)
   * - 1.0
     - ab106fc
     - ``make signoff``

Release 1.1
===========

Release 1.1 of ``ratid`` is the 1.0.1 layout with the prefix floor test
patched in by a functional ECO, built by ``make eco-gds`` from commit
cb27597. A prefix flag now also needs the normalized correlation to fall
``floor_depth`` octaves under the threshold in some window of both
numerologies (:doc:`algorithms`), so a continuous tone no longer names an
OFDM or NR cell. The whole sign-off of ``signoff/ratid_eco.toml`` with
``--record`` (``runs/signoff-07.rst``) gave SIGNOFF PASS with nothing
pending, and ``--release`` passed on the same layout
(``runs/signoff-08.rst``). Release 1.0.1 stays buildable: ``rtl/``,
``model/``, ``tb/``, ``tests/cases/`` and the flow scripts are its own.

What changed since 1.0.1
------------------------

* New ring field ``floor_depth`` (bits 124:122, default 3). The other
  fields keep their places and defaults, and bits 255 to 125 are unused.
* The RTL change is 104 registers and their logic in the ring, the
  configuration copy, the contexts, both prefix scorers and the decision
  (``eco/ratid-1.1-rtl.patch``). The new comparison in each scorer reads
  registers only, so no existing path gains a gate.
* The ECO added 694 cells, removed 11, and moved and resized none. It
  rerouted 1,096 nets (``runs/eco-11.rst``). Ports, pins, pin order,
  outline, the placement of every 1.0.1 cell and the clock trees are
  those of 1.0.1, as sign-off's ``frozen`` check shows.
* The scan chains hold 5,941 flops, 364 to 409 a chain.
* The tone limitation is replaced by measured rates
  (``runs/eco-11-rates.rst``). On 40 seeds that were not used to choose
  the default, tones set a prefix flag in 4 of 2,400 captures in 1.1
  against 1,793 in 1.0.1, noise in none, and detection of every technology
  without a tone is unchanged.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup, worst (func SS)
     - +20.0 ps
     - no violation
   * - hold, worst (shift FF)
     - +3.0 ps
     - no violation
   * - static drop, VDD and VSS (estimate)
     - 1.07% and 1.52%
     - at most 2%
   * - SLVT share of cells
     - 11.6%
     - at most 28%
   * - skew at SS (core, cap, ring)
     - 31.1, 32.0, 24.9 ps
     - at most 80 ps
   * - insertion at SS (core, cap, ring)
     - 210.3, 231.6, 211.3 ps
     - at most 350 ps
   * - hold buffers
     - 2.87% of the standard-cell area
     - under 10%
   * - latency after the last beat
     - 1,078 cycles
     - at most 2,400
   * - workload
     - 540,000 candidates/s
     - at least 540,000
   * - outline
     - 215.838 x 143.910 um, 31,061 um2 (unchanged)
     - at most 31,061.3 um2
   * - power on the workload at TT (estimate)
     - 106.9 mW
     -
   * - patch size (cells added, removed, moved, resized; nets rerouted)
     - 694, 11, 0, 0; 1,096
     - goals: 750, 11, 0, 0; 1,200

Views
-----

The LEF abstract is byte for byte the one of 1.0.1 (``views/ratid.lef``).
The twelve Liberty views of 1.1 are in ``views/1.1/``, with the names of
1.0.1's, built by ``make eco-views`` from the patched layout. Sign-off's
``rebuilt`` check proved them and the LEF equal to the ones that the
signing run's layout gave, and ``make eco-views-check`` passed on them.

Known limitations
-----------------

* A tone on a real cell raises its floors: a weak LTE cell under a tone
  4 dB weaker is found in 1 of 40 seeds, and a weak NR cell under such a
  tone is reported wrongly in 1 of 40 (:doc:`integration`).
* Tones near the signal-to-noise ratio at which they just pass the
  threshold still set a flag now and then (4 of 2,400, at -5 and -6 dB).
* NB-IoT sometimes loses its w15 bonus (3 of 80 seeds), without a change
  of code at the default ``min_score``.
* Ring images written for 1.0.1 select a floor depth of 0.
* The scan chains of the scorers are 44 and 40 flops longer than the
  others.
* The rest of 1.0.1's limitations below stand. The same seven mutants
  survive, with the same numbers.

Release 1.0.1
=============

Release 1.0.1 of ``ratid`` is the layout that the build makes from commit
d2b6a3c. It changes the layout in two places and the hand-off views in
one: every output is driven by a buffer at its pin, the memory grids
keep the core straps 0.54 um from each memory, and each timing model now
comes as a late and an early view. A whole sign-off run with ``--record``
on the layout of commit 53ec094 (``runs/signoff-06.rst``) gave SIGNOFF
PASS with nothing pending. Commit d2b6a3c only adds a supply connection at
placement and mends the floorplan check; the layout it builds has the same
netlist and SPEF and the same GDS but for its time stamps, its views are
byte for byte the committed ones, and ``signoff run signoff/ratid.toml
--release`` passed on it. The RTL is the same as in 1.0.

What changed since 1.0
----------------------

* Port buffers at the outputs (``flow/port_buffers.tcl``). In 1.0 the
  scan outputs had no buffer and ``scan_out[2]`` ran 300 um from its last
  flop, with 41.5 fF of wire and a 360 ps slew at the pin. Now the largest
  wire at an output is 1.3 fF.
* The timing models' clock-to-output (``runs/views-01.rst``). 1.0's
  models were up to 15 ps short of the block's late clock-to-output on
  ``scan_out`` (read at the whole load) and up to 28 ps above its earliest
  arrival. The writer leaves out the wire after the last cell and writes
  one arc from the latest path. The port buffers mend the first. An
  early view per mode and corner, generated from the block's earliest
  arrivals (``flow/early_view.tcl``), mends the second, and is read with
  ``read_liberty -min``. ``make views-check`` now reads the tables at the
  model's pin capacitance plus the parent's load, as a parent's timer
  does, and passes every arc of both views within 3 ps or 1%.
* The memory grids' halo is 0.54 um in place of 1.08 um, because the rail
  beside each lower capture bank had no via up for up to 43 um.
* The port buffers are kept from the repair after global routing.
* Mutant 97 is analysed: it cannot change a record at the ports
  (:doc:`testbench`).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup, worst (func SS)
     - +20.2 ps
     - no violation
   * - hold, worst (shift FF)
     - +3.1 ps
     - no violation
   * - static drop, VDD and VSS (estimate)
     - 1.07% and 1.52%
     - at most 2%
   * - SLVT share of cells
     - 11.8%
     - at most 28%
   * - skew at SS (core, cap, ring)
     - 31.1, 32.0, 24.9 ps
     - at most 80 ps
   * - insertion at SS (core, cap, ring)
     - 210.3, 231.6, 211.3 ps
     - at most 350 ps
   * - hold buffers
     - 2.92% of the standard-cell area
     - under 10%
   * - latency after the last beat
     - 1,078 cycles
     - at most 2,400
   * - workload
     - 540,000 candidates/s
     - at least 540,000
   * - outline
     - 215.838 x 143.910 um, 31,061 um2
     - at most 31,061.3 um2
   * - power on the workload at TT (estimate)
     - 106.9 mW
     -
   * - cells after synthesis, placed standard cells
     - 32,136 and 37,644
     -

Views
-----

As in 1.0 (below), with the early models added: ``ratid_<mode>_<corner>.lib``
is the late model and ``ratid_<mode>_<corner>_early.lib`` the early one, for
``func`` and ``shift`` at SS, TT and FF. Both are built and committed in
``views/``, and sign-off's ``rebuilt`` check proved the twelve files and the
LEF equal to the ones that the signing run's layout gave.

Known limitations
-----------------

* At the default thresholds WCDMA is detected with about 1 dB of margin.
* A DC or in-band tone sets both prefix flags and decodes as GSM or OFDM.
* The memories have typical-only timing and power views, so the memory
  paths' timing, the power and the drop are estimates.
* One SPEF serves every corner.
* Seven mutants of sign-off's draw survive (numbers 7, 18, 90, 97, 100,
  102 and 108). None can be seen at the ports (:doc:`testbench`).
* The bench's latency bound is tied to the pipeline's depth.
* The timing models carry no on-chip variation; the parent derates them.
* Hold in shift mode at FF has 3.1 ps of slack at the capture inputs.

Release 1.0
===========

Release 1.0 of ``ratid`` is the layout that the build makes from commit
ab106fc. A whole sign-off run with ``--record`` on that layout
(``runs/signoff-04.rst``) gave SIGNOFF PASS with nothing pending, and
``signoff run signoff/ratid.toml --release`` passed on it. A whole ``make
signoff`` from a clean checkout of ab106fc rebuilt the layout from
scratch and gave the same verdict, with its figures within the record.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup, worst (func SS)
     - +29.1 ps
     - no violation
   * - hold, worst (shift FF)
     - +4.0 ps
     - no violation
   * - static drop, VDD and VSS (estimate)
     - 1.31% and 1.57%
     - at most 2%
   * - SLVT share of cells
     - 17.8%
     - at most 28%
   * - skew at SS (core, cap, ring)
     - 36.2, 11.9, 15.5 ps
     - at most 80 ps
   * - insertion at SS (core, cap, ring)
     - 221.9, 227.7, 206.8 ps
     - at most 350 ps
   * - hold buffers
     - 3.02% of the standard-cell area
     - under 10%
   * - latency after the last beat
     - 1,078 cycles
     - at most 2,400
   * - workload
     - 540,000 candidates/s
     - at least 540,000
   * - outline
     - 215.838 x 143.910 um, 31,061 um2
     - at most 31,061.3 um2
   * - power on the workload at TT (estimate)
     - 107.2 mW
     -
   * - cells after synthesis, placed standard cells
     - 32,136 and 37,780
     -

Views
-----

``make views`` builds the hand-off views into ``build/ratid/views/``. The LEF
and the six Liberty models are also in ``views/`` of this commit, and
sign-off's ``rebuilt`` check proved them equal to the ones that the signing
run's layout gave. ``make views-check`` held them against the routed block
(:doc:`checks`).

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``ratid.gds`` (built)
   * - abstract
     - ``ratid.lef`` (built and committed)
   * - timing models
     - ``ratid_func_SS.lib``, ``ratid_func_TT.lib``, ``ratid_func_FF.lib``,
       ``ratid_shift_SS.lib``, ``ratid_shift_TT.lib``,
       ``ratid_shift_FF.lib`` (built and committed)
   * - netlist with scan chains
     - ``ratid.v`` (built)
   * - parasitics
     - ``ratid_SS.spef``, ``ratid_TT.spef``, ``ratid_FF.spef`` (built, one
       extraction)
   * - constraints
     - ``ratid_func.sdc``, ``ratid_shift.sdc``, ``ratid_common.sdc``

:doc:`integration` gives the pins, clocks, port budgets, resets, supply,
scan and configuration ring.

Known limitations
-----------------

* At the default thresholds WCDMA is detected with about 1 dB of margin.
* A DC or in-band tone sets both prefix flags and decodes as GSM or OFDM.
* The memories have typical-only timing and power views, so the memory
  paths' timing, the power and the drop are estimates. Sign-off judged the
  drop at about 92 mW of memories (:doc:`layout`).
* One SPEF serves every corner.
* Seven mutants of sign-off's draw survive (numbers 7, 18, 90, 97, 100,
  102 and 108). Six cannot be seen at the ports; the line detector's
  reference-update mutant (97) is not analysed and has no better test yet
  (:doc:`testbench`).
* The bench's latency bound is tied to the pipeline's depth.
* The timing models carry no on-chip variation; the parent derates them.
* The timing models' clock-to-output arcs fail the project's view check:
  one arc serves the early and the late arrival, up to 18 ps short of the
  block's late clock-to-output on the result and ring outputs and 84 ps on
  ``scan_out`` at SS, and up to 26 ps above its earliest arrival. The
  margins are in :doc:`integration`.
