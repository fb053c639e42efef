Hold ECO on the routed layout
=============================

The ECO of the previous layout (commit 92a6c4c) put 1,249 hold buffers on
2,475 nets and resized 579 cells, to mend 12 ends that its own timing read
at up to -12.7 ps (shift mode, FF, ``res_ready`` to
``u_result_queue.tail_record``). Sign-off read the same layout before the
ECO at -3.0 ps, and after it the ECO's own extraction read hold about 10 ps
worse than sign-off. This record finds the cause and replaces the ECO.

Cause
-----

Each suspect was taken out in turn on the routed database of 92a6c4c, in
sessions of the router and of OpenSTA (openroad, the timer that sign-off
runs). Times are in ps, hold slack at FF in shift mode.

.. list-table::
   :header-rows: 1

   * - session
     - ``tail_record[31]/D`` before the ECO
     - same pin after the ECO
     - worst hold after the ECO
   * - router, three corners, own extraction (the former ECO)
     - -12.7
     - not read
     - +16.0
   * - router, FF alone, own extraction
     - -13.4
     - +35.2
     - +16.0
   * - router, FF alone, sign-off's SPEF
     - not read
     - +32.6 (sign-off's reference pin)
     - +16.3
   * - OpenSTA, FF alone, sign-off's SPEF
     - not read
     - +44.6
     - +19.0
   * - OpenSTA, FF alone, own extraction (new ``flow/eco_check.tcl``)
     - -2.6
     - not read
     - +16.3
   * - sign-off
     - -3.0
     - +44.6
     - +16.3

The corner set and the extraction do not explain it: one corner gives the
same reading as three, and the router reads the same slack from its own
extraction as from sign-off's SPEF. The timer does. With the same SPEF,
constraints and reference pin, the router put the late edge of ``scan_clk``
through the scan clock mux of ``core_clk`` (``_36457_``, an OA222 whose
inputs A2 and C1 both carry ``scan_clk`` in shift mode) at 81.7 ps, and
OpenSTA at 72.6 ps. The early edge through the same gate agrees (50.9 and
51.0 ps). Every shift-mode hold path into a register behind that mux, the
input ports' paths among them, therefore read 9 to 12 ps worse in the
router. ``set_delay_calculator`` changed nothing in the router (32.62 ps
with every calculator), while OpenSTA gave 44.61 ps with its default and
43.4 to 64.5 ps with the others.

OpenSTA alone first read the worst hold 2.7 ps above sign-off (+19.0
against +16.3 ps). Its worst end, ``u_ring.ring_sr[116]/SI``, is launched
by ``u_ring.update_reg``, whose clock passes the ring's update clock gate.
In shift mode ``scan_en`` holds the gate's SE at 1, and OpenSTA passes no
rising edge through an ICG held so, which left every register behind a
clock gate untimed. ``flow/eco_check.tcl`` therefore holds the gates' SE pins
at 0 before the constraints are read, so that the clock passes them and
the gated registers also count in the mean clock arrival that the port
budgets start from, and it stops if any clock-gate enable is still held at
1. It then lists the same worst ends as sign-off, to the hundredth of a ps,
on the previous layout (+16.32, +16.87, +17.54 ps) and on the current one
(-5.69, -4.71, -4.59 ps).

The port's minimum delay and buffer are as the specification has them:
``res_ready`` gets 0 ps of minimum input delay in shift mode, behind an
input buffer that the clock-tree repair had already made an ``HB3xp67``.

The former ECO ran ``repair_timing -hold -hold_margin 2`` in both modes at
every corner. Its log shows the 12 ends mended in the first pass, with 6
buffers and 44 resized cells and the worst end at +14.4 ps. The next eight
passes added 1,243 buffers at scan inputs (``u_ring.ring_sr[116]/SI``,
``u_narrowband.u_line_detector.line_power[5]/SI``) whose printed slack
stood at +15 to +16 ps, so the repair was working on ends of other scenes
against the margin, not on the ends that failed.

Fix
---

The ECO is now the build's ``eco`` stage (``scripts/eco.sh``), between
routing and the final stage. ``flow/eco_check.tcl`` times the routed DEF in
OpenSTA, one mode and corner a session (six sessions side by side), and
lists every register data pin under a 3 ps hold margin and every pin within
150 ps of setup. ``flow/eco.tcl`` then puts delay cells (``HB1xp67`` to
``HB4xp67``, RVT) before the listed pins only, sized by their Liberty delay
at the corner where the pin fails to reach 6 ps, and refuses a pin where the
late delay at any corner would come within 15 ps of its setup slack. Only
the new cells are legalized, only the nets whose pins changed are routed
again, and the layout is timed again. Up to three rounds run, and the stage
fails if a pin is still under zero or an output port fails hold.

Result
------

.. list-table::
   :header-rows: 1

   * - layout
     - pins under 3 ps
     - cells added
     - nets routed again
     - worst hold after
     - worst setup after
   * - 92a6c4c before its ECO, former ECO
     - 12 (router's reading)
     - 1,249 and 579 resized
     - 2,475
     - +16.3 (sign-off)
     - +26.3 (sign-off)
   * - 92a6c4c before its ECO, new stage
     - 1 (-2.58, shift FF)
     - 1 ``HB1xp67``, 0.06 um2
     - 2
     - +9.44 (shift FF)
     - +26.34 (func SS, unchanged)
   * - current layout, new stage
     - 0
     - 0
     - 0
     - +11.11 (func FF)
     - +29.07 (func SS)

The current layout leaves routing with every pin above the margin, so its
ECO stage adds nothing. The stage's figures come from ``build/ratid/eco.log``
and ``build/ratid/eco/summary.tsv``; the second row was run with the same
scripts on a copy of the earlier routed database.

Not settled: the router's timer also drives the hold repair after the
clock tree and after global routing, which added 1,026 and 1,139 hold
buffers on the current layout (``runs/signoff-03.rst``). Part of that may
answer the same 9 to 12 ps of pessimism in shift mode. Those stages were
left as they are.
