Release 3.0 against the rectangular derivative, at 1,105.92 MHz
==============================================================

Both blocks at the specification's clocks, from sign-off's record runs of
the release run of 3.2 (commit dba450b, ``runs/signoff-21.rst``). 3.0's
layout, built to 1,228.8 MHz, is byte-equal to that of its earlier release
runs; the derivative is built to 1,105.92 MHz. Power and drop rest on the
memories' typical-only views and are estimates. The derivative's path
groups, buses and power by kind and unit were first read on its
development build; read again on the release build with the record run's
SS SPEF and power report, they came out the same to the last digit shown.

Summary
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 3.0
     - derivative
   * - outline
     - the L, 215.838 x 143.910 um less the notch, 25,466.1 um2
     - 225.180 x 112.590 um, 25,353.0 um2
   * - sign-off (``--record`` and ``--release``)
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup, func SS / shift SS (sign-off's worst of setup and reset
       recovery)
     - +68.7 / +741.5 ps (reset recovery in shift)
     - +10.0 / +752.0 ps (reset recovery in shift)
   * - hold, worst
     - +2.2 ps (shift FF)
     - +6.8 ps (shift FF, ``cap_header[19]`` into the ingest)
   * - worst transition at SS
     - 306.5 ps (``hold5476/Y``)
     - 275.6 ps (``rebuffer3176/Y``)
   * - cells, cell area
     - 38,923 cells, 5,869.0 um2
     - 38,415 cells, 5,839.3 um2
   * - synthesized cells
     - 32,382
     - 31,299
   * - SLVT share / hold-buffer share
     - 9.0% / 1.97%
     - 6.2% / 2.82%
   * - wire
     - 325,708 um
     - 349,065 um
   * - standard-cell power / ``power_mw``
     - 9.569 / 103.67 mW
     - 9.507 / 103.71 mW
   * - static drop VDD / VSS
     - 1.66% (``memory_clock_5``, 108.9, 95.3 um) / 1.50%
     - 1.13% (``rebuffer2729``, 85.5, 108.8 um) / 1.47% (a bin memory,
       6.3, 18.7 um)
   * - rate / latency
     - 540,000 per second / 1,080 cycles
     - 540,000 per second / 1,080 cycles

Timing by path group
--------------------

Worst setup slack at SS in functional mode at 1,105.92 MHz, in ps, in the
router's timer on each layout with sign-off's SS SPEF
(``flow/report_groups.tcl``, ``GROUPS_STAGE=routed``); 3.0's column is that
of ``runs/release-31.rst``. The router's timer reads the derivative 11.8 ps
more pessimistically than sign-off (-1.8 against +10.0 ps), as it
read the wide derivative (9.9 ps).

.. code-block:: text

   group                       3.0 (built to 1,228.8)   derivative (built to 1,105.92)   within 50 ps
   bin memory inputs                  +101.6                   +1.0                       65
   capture memory inputs              +135.5                  +12.0                        4
   30 kHz correlator                   +92.8                   +8.7                       72
   15 kHz correlator                   +97.8                   -1.8 (3 ends)              69
   30 kHz scorer                      +100.3                   +1.6                       84
   15 kHz scorer                       +96.3                   +4.6                       72
   decision (best score)              +103.6              over +50                         0
   narrowband tests                    +99.6                   +4.2                       68
   decimator                           +98.4                  +10.9                       27
   line detector                       +97.1                   +4.4                       47
   capture FIFO and ingest             +69.8              over +50                         0
   scan outputs                       +114.2              over +50                         0
   other                               +95.9                   +5.4                       60

No group misses in sign-off. The derivative's repair and recovery closed
the groups down to the recovery's 10 ps bound, as in the wide derivative.
Unlike there, the capture memory inputs are among them: the write data now
runs to both ends of the capture row.

Buses
-----

Worst path through each bit of the memories' data pins on the routed
layouts, with the routed wire along it, from ``flow/report_buses.tcl`` with
sign-off's SS SPEF, in um and ps.

.. code-block:: text

   bus                     3.0 mean / 90% / longest / slack     derivative mean / 90% / longest / slack
   capture write data        194.5 / 224.7 / 249.2 / 135.5         320.4 / 375.9 / 491.4 /  12.0
   capture read data          77.3 / 125.1 / 150.7 / 296.3         104.7 / 173.3 / 235.4 / 314.8
   bin write data            183.2 / 235.5 / 295.6 / 101.6         178.7 / 238.8 / 279.6 /   1.0
   bin read data              87.8 / 158.4 / 238.2 / 334.4          85.1 / 142.5 / 224.5 / 318.7

The write data runs 65% longer on the average bit once routed, against the
42% measured at the clock trees and the plan's 40%. The routes detour over
the inner banks, where M6 is the only horizontal layer below M7 and the
capture pins' wires use it too. Its longest path, 406 um from the crossing
FIFO's read pointer through 8 cells to ``wd_in[62]`` of set 0's bank 1,
keeps 12.0 ps. The read data runs 35% longer, inside the plan's 13 to 45%,
and keeps 315 ps. The bin buses keep 3.0's length within 3%.

Clock trees
-----------

Latest rising arrival at the register clock pins at SS, with the wires,
derates removed; skew is latest less earliest (targets script).

.. code-block:: text

   domain       3.0 skew / insertion    derivative skew / insertion   (ps)
   core_clk         35.0 / 313.3              40.0 / 302.9
   cap_clk          19.2 / 302.3              17.3 / 303.5
   ring_clk          6.3 / 242.8              28.7 / 295.6

The clock pins sit in the middle of the top edge and the farthest
``core_clk`` sinks in the lower corners, 222 um away, yet the insertion is
10 ps lower than 3.0's, with 316 tree cells against 3.0's 318. ``ring_clk``
has 53 ps more insertion and 22 ps more skew than in 3.0, inside the
targets. Sign-off's mean arrivals at SS
are 272.5 ps for ``core_clk``, 286.3 ps for ``cap_clk`` and 264.1 ps for
``ring_clk``, and 294.0 ps for ``scan_clk`` in shift.

Power by kind and unit
----------------------

Standard cells on the workload at TT, mW (``make power-breakdown`` on each
record run):

.. code-block:: text

   kind            3.0      derivative
   clock tree      2.244    2.110
   clock gates     0.168    0.177
   registers       2.909    2.874
   hold buffers    0.194    0.248
   spares          0.208    0.215
   port buffers    0.002    0.002
   other logic     3.844    3.880
   standard cells  9.569    9.507

   unit                           3.0      derivative
   u_prefix.u_correlator30        1.374    1.313
   u_prefix.u_correlator15        1.279    1.223
   u_capture.u_buffer             0.686    0.940
   u_narrowband.u_decimator       0.711    0.675
   u_narrowband.u_tests           0.530    0.549
   u_capture.u_replay             0.519    0.475
   u_narrowband.u_line_detector   0.429    0.406
   u_prefix.u_bin_memory          0.365    0.366
   u_prefix.u_scorer15            0.341    0.328
   u_prefix.u_scorer30            0.189    0.187

The capture buffer draws 0.25 mW more, where the plan estimated 0.2 mW for
the longer write and read wires; 0.69 of its 0.94 mW is switching power.
Built to 1,105.92 MHz, the rest is sized less than 3.0's and draws
0.32 mW less. The hold buffers draw
0.05 mW more (2,009 cells, 164.7 um2 against 3.0's 115 um2).

Drop map
--------

Worst drop by 10 um square, top row first ('.' below 0.5%, digits for 0.5%
to 0.9%, letters from A for 1.0%), from sign-off's static drop run
(``scripts/drop_map.py``), the derivative's VDD on the left and VSS on the
right:

.. code-block:: text

  55.55667777777777655555     .......................
    76   8B 887997   98         ..   76 5..555   55
    ..   55 .55555   ..         ..   .5 ......   .5
   6..6 7..6556.557 7..6       7..7 7..6..6.557 7..7
    ..   .. ....5.   ..         ..   5. ....65   .6
  ...........5...........     .......5...5...........
  .......................     .......................
  .....5.................     .....5.................
  ..6.A7758B.6.5.A9......     699.9785CA.867.99......
   .. 777 66 .5. ........      77 566 75 665 ........
  6..9A88976A7579557.....     E87A88BA658A697..8.....
   .. 555 5. ... ........      76 566 .. 555 ........

As the plan expected, the drop peaks over the bin row: VSS reads 1.47% at
the leftmost register file, as in 3.0 (1.50%). The worst VDD point moves
from the inner corner of the L (1.66%) to the rows over the capture row
(1.13%, ``rebuffer2729`` at 85.5, 108.8 um), where the capture pins' input
buffers and repair buffers stand above the inner banks, between the top VDD
strap at 92.68 um and the top edge.

Congestion
----------

Gcell edges over capacity after the global route, in 10 um squares
(``scripts/congestion_map.py``): 186 in the derivative, all horizontal,
against 3.0's 25. The global router's final report gives 203 overflowing
edges, 150 on M6, 31 on M4 and 22 on M2, over the inner capture banks and
their pin channels (x = 80 to 140 um, the top 60 um) and at the mouths of
two bin pair channels. The detailed route leaves 0 violations.

::

  ........92..99.........
  ........95..99.........
  ........91..98.........
  ........1...25.........
  ........31...1.........
  ........24...1.........
  .......................
  .......................
  .......................
  ......3.1..............
  ......9.3..3...........
  ......9....2...........

Worst paths of the derivative
-----------------------------

* Sign-off's worst path, +10.0 ps in func SS:
  ``u_prefix.u_correlator15.old_word[0]`` to ``wdata_in[13]`` of
  ``g_file15[2]`` in bin set 1.
* Router's timer, 15 kHz correlator, -1.8 ps: ``u_capture.u_replay.rep_s2[18]``
  to ``u_prefix.u_correlator15.far_square[41]``, 15 cells: the replay sample
  fanned out to 18 loads through an inverter, an AO32 and AOI22 of the
  product's terms, and a chain of full adders.
* Capture write data, +12.0 ps, 406 um of wire (above).
* Hold: +6.8 ps in shift at FF on ``cap_header[19]`` into the ingest
  register, +7.3 ps in func at FF on a FIFO entry's scan link.

The routed layout is ``runs/rect-routed.png``. Not checked here: antenna
rules, which the kit does not have, and timing flat with a parent.
