Release 2.1 against release 3.0, at both clocks
===============================================

Release 3.0 is the build that ``make signoff`` made on a clean clone of
commit bc7bfc7 with ``build`` empty (runs/signoff-19.rst), signed off at
both clocks. Its layout differs from that of the release run of commit
ca08b63 (runs/signoff-18.rst) by one buffer that the slew stage of the ECO
sized up (``rebuffer1248``, BUFx2 to BUFx3). Release 2.1 is
the build of its own release run, from commit d233aed, whose layout is that
of the release commit 6642d5d (only the bench's list of runs differs). Both
are one layout each; 3.0's is judged at 1,105.92 MHz (``signoff/ratid.toml``)
and at 1,228.8 MHz (``signoff/ratid_1228.toml``).

Figures named "sign-off" come from those runs' ``report.json``. The
timing by group is ``flow/report_groups.tcl`` at SS in functional mode on
the routed database with each release's sign-off SS SPEF
(``GROUPS_STAGE=routed``), in the router's timer. The clock figures are
``flow/report_clock_arrivals.tcl`` on the routed DEF with the same SPEF,
and the power breakdown is ``make power-breakdown`` on each record run's
``power/instances.tsv``. Every power and drop figure rests on the
memories' typical-only views and is an estimate.

Summary
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - 2.1 at 1,105.92 MHz
     - 3.0 at 1,105.92 MHz
     - 3.0 at 1,228.8 MHz
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup, worst (func SS)
     - +10.3 ps
     - +68.7 ps
     - +10.1 ps
   * - setup, shift SS
     - +716.5 ps
     - +741.5 ps
     - +651.1 ps
   * - hold, worst (shift FF)
     - +6.4 ps
     - +2.2 ps
     - +2.2 ps
   * - hold func SS / TT / FF
     - +17.1 / +11.6 / +7.5 ps
     - +15.0 / +13.4 / +6.6 ps
     - the same
   * - largest transition at SS (limit 320 ps)
     - within the limit
     - 306.5 ps at ``hold5476``/Y
     - the same
   * - cells / cell area
     - 37,181 / 5,621.1 um2
     - 38,923 / 5,869.0 um2
     - same layout
   * - synthesized cells / registers
     - 31,084 / 5,955
     - 32,382 / 6,242
     - same
   * - SLVT share (cells, targets script)
     - 5.9% (2,181)
     - 9.0% (3,485)
     - same layout
   * - hold buffers (targets script)
     - 1,284, 105.3 um2 (1.87%)
     - 1,424, 115.4 um2 (1.97%)
     - same layout
   * - standard-cell power on the workload at TT (estimate)
     - 9.288 mW
     - 9.569 mW
     - 10.619 mW
   * - ``power_mw`` (estimate)
     - 103.39 mW
     - 103.67 mW
     - 114.84 mW
   * - static drop VDD / VSS (estimate)
     - 1.06% / 1.50%
     - 1.66% / 1.50%
     - 1.84% / 1.66%
   * - wire
     - 320,195 um
     - 325,709 um
     - same layout
   * - latency / rate at the port
     - 1,078 cycles / 540,000 per second
     - 1,080 cycles / 540,000 per second
     - 1,080 cycles / 600,002 per second at the grade

The worst VDD point of 3.0 is the clock buffer ``memory_clock_5`` at
(108.9, 95.3) um, at the inner corner of the L where the feed points of
the upper rows end. The build of commit 54ebec2 (runs/signoff-16.rst) had
a leaf buffer of the register tree at the same spot and read 1.33% there
at 1,105.92 MHz and 1.47% at the grade. 2.1's worst VDD point was a bin
memory. The VSS figure is a bin memory's in all three, and the memories
draw 94.1 of the 103.7 mW at 1,105.92 MHz.

Timing by path group
--------------------

Worst setup slack at SS by group, in ps, with the endpoints missing at the
grade. The router's timer reads 3.0 at 1,228.8 MHz 7 ps more
pessimistically than sign-off (+2.4 against +10.1 ps), and 2.1 at
1,105.92 MHz 5.5 ps more (+4.8 against +10.3 ps); at 1,105.92 MHz 3.0's
worst group (+69.8 ps) agrees with sign-off (+68.7 ps).

.. code-block:: text

   group                     2.1 @ 1105.92   2.1 @ 1228.8 (missing)   3.0 @ 1105.92   3.0 @ 1228.8 (missing)
   bin memory inputs                  +8.8        -81.6 (96)               +101.6         +11.2 (0)
   capture memory inputs             +93.8         +3.4 (0)                +135.5         +45.1 (0)
   30 kHz correlator                  +4.8        -85.6 (113)               +92.8          +2.4 (0)
   15 kHz correlator                  +9.9        -80.5 (109)               +97.8          +7.4 (0)
   30 kHz scorer                     +10.9        -79.5 (173)              +100.3          +9.9 (0)
   15 kHz scorer                      +7.4        -83.0 (145)               +96.3          +5.9 (0)
   decision (best score)             +18.1        -72.3 (12)               +103.6         +13.2 (0)
   narrowband tests                  +10.1        -80.3 (154)               +99.6          +9.2 (0)
   decimator                         +10.4        -80.0 (69)                +98.4          +8.0 (0)
   line detector                     +10.8        -79.6 (86)                +97.1          +6.7 (0)
   capture FIFO and ingest           +38.8        -51.6 (20)                +69.8         +31.4 (0)
   scan outputs                   over 150       over 150                  +114.2         +23.8 (0)
   other                             +23.9        -66.5 (60)                +95.9          +5.5 (0)

2.1's routed layout misses 1,228.8 MHz by 85.6 ps in 1,037 endpoints of
the router's timer (TNS -44.9 ns): every group fails, because 2.1's repair
and recovery closed each of them to about 10 ps at 1,105.92 MHz. In 3.0
the groups that 2.1 closed to within 20 ps gain 86 to 93 ps at
1,105.92 MHz (the capture memories and the FIFO, which had margin, gain 42
and 31 ps), from the stages of the plan (decision rank, scorer threshold
products, decimator taps, split AQ accumulator; doc/plan.rst) and from
the flow building to the shorter period.

Worst paths at the grade
~~~~~~~~~~~~~~~~~~~~~~~~

* 30 kHz correlator, +2.4 ps in the router's timer:
  ``u_capture.u_replay.rep_s1[28]`` to ``u_prefix.u_correlator30.imag_b[31]``,
  16 cells: a buffer and an inverter that fan the replay sample out, an
  OA332 of the product's terms, five full adders and a carry chain of six
  MAJ gates and an AO21; 8 of the 16 cells are SLVT. Its launch clock arrives at 320.7 ps and
  its capture clock at 274.1 ps, 46.6 ps of skew against the path, of
  which the timer gives back 29.2 ps as reconvergence pessimism.
* 15 kHz scorer, +5.9 ps: ``product_2[14]``, the threshold product stage
  added in 3.0, 20 cells.
* Other, +5.5 ps: ``u_result_queue.head_record[46]``, 6 cells.
* Line detector, +6.7 ps: ``reference_partial[24]``, 20 cells.
* 15 kHz correlator, +7.4 ps: ``far_square[41]``, 16 cells.
* Decimator, +8.0 ps: ``part[1].far_tap[14]``, the tap sum added in 3.0, 20
  cells.

Sign-off's own worst path at the grade is +10.1 ps in func SS.

Clock trees
-----------

Latest rising arrival at the register clock pins at SS, with sign-off's SS
SPEF, derates removed, memories left out; skew is latest less earliest.
2.1's figures are from runs/clock-01.rst.

.. code-block:: text

   domain       2.1 skew / insertion    3.0 skew / insertion   (ps)
   core_clk         36.6 / 318.3           35.0 / 313.3
   cap_clk          13.5 / 297.1           19.2 / 302.3
   ring_clk         11.4 / 270.6            6.3 / 242.8

   3.0, capture less launch latency over the 1:4 crossing (SDC derates in)
   cap_clk to core_clk  setup  614 endpoints, 4,248 pairs  -74.3 to -30.3, mean -41.5
   cap_clk to core_clk  hold                                +15.6 to +62.8, mean +47.4
   core_clk to cap_clk  setup    3 endpoints,     6 pairs   -62.5 to -48.5, mean -58.9

The mean ``core_clk`` arrival is 294.3 ps and the mean ``cap_clk``
arrival 286.1 ps, so the two trees meet within 8 ps on average. Sign-off's
clock checks pass at both clocks: port skew at most 17.3 ps against
each port's bound, clock skew 39.2 ps.

Power by kind and unit
----------------------

Standard cells on the workload at TT, mW (estimates):

.. code-block:: text

   kind            2.1 @ 1105.92   3.0 @ 1105.92   3.0 @ 1228.8
   clock tree              2.208           2.244          2.491
   clock gates             0.152           0.168          0.187
   registers               2.765           2.909          3.229
   hold buffers            0.174           0.194          0.215
   spares                  0.154           0.208          0.231
   port buffers            0.002           0.002          0.002
   other logic             3.833           3.844          4.264
   standard cells          9.288           9.569         10.619

   unit                        2.1 @ 1105.92   3.0 @ 1105.92   3.0 @ 1228.8
   u_prefix.u_correlator30             1.303           1.374          1.525
   u_prefix.u_correlator15             1.230           1.279          1.420
   u_narrowband.u_decimator            0.646           0.711          0.789
   u_capture.u_buffer                  0.703           0.686          0.762
   u_narrowband.u_tests                0.530           0.530          0.588
   u_capture.u_replay                  0.508           0.519          0.576
   u_narrowband.u_line_detector        0.413           0.429          0.476
   u_prefix.u_bin_memory               0.393           0.365          0.405
   u_prefix.u_scorer15                 0.307           0.341          0.378
   u_prefix.u_scorer30                 0.173           0.189          0.210

At the same clock 3.0 draws 0.281 mW (3.0%) more than 2.1: 0.14 mW in
registers (287 more, mostly the new stages), 0.05 mW in spares (335 more
spare cells), 0.04 mW in the clock tree and 0.02 mW in hold buffers. At
the grade the power scales with the clock, 10.619 / 9.569 = 1.110 against
1.111. ``core_clk`` takes 93.0% at both clocks. Leakage is 0.049 mW at TT
(2.1: 0.035), 0.264 mW by Liberty at SS (2.1: 0.195), from 1,304 more SLVT
cells.
