Release 3.0 against the wide-memory derivative, at 1,105.92 MHz
===============================================================

Both blocks at the specification's clocks, from sign-off's record runs:
3.0 from the third release run of 3.0 (commit bc7bfc7,
``runs/signoff-19.rst``), whose layout is built to 1,228.8 MHz, and the
derivative from its first build (layout inputs as in commit acab7ca),
built to 1,105.92 MHz. The release run of 3.1 (``runs/signoff-20.rst``)
rebuilt both layouts byte for byte and gave the same sign-off figures. Power and drop rest on the memories' typical-only
views and are estimates.

Summary
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 3.0
     - derivative
   * - memories
     - 18: 8 ``fakeram_256x64``, 10 ``fakeregfile_128x64``
     - 14: 4 ``fakeram_256x128``, 10 ``fakeregfile_128x64``
   * - sign-off (``--record`` and ``--release``)
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup, func SS / shift SS (sign-off's worst of setup and reset
       recovery)
     - +68.7 / +741.5 ps (reset recovery in shift)
     - +10.3 / +841.6 ps (reset recovery in shift)
   * - hold, worst
     - +2.2 ps (shift FF)
     - +3.3 ps (shift FF, ``cap_data[27]`` into the FIFO)
   * - worst transition at SS
     - 306.5 ps (``hold5476/Y``)
     - 265.6 ps (``rebuffer3033/Y``)
   * - cells, cell area
     - 38,923 cells, 5,869.0 um2
     - 38,553 cells, 5,894.2 um2
   * - synthesized cells
     - 32,382
     - 32,433
   * - SLVT share / hold-buffer share
     - 9.0% / 1.97%
     - 5.8% / 2.10%
   * - wire
     - 325,708 um
     - 322,050 um
   * - standard-cell power / ``power_mw``
     - 9.569 / 103.67 mW
     - 9.340 / 102.89 mW
   * - static drop VDD / VSS
     - 1.66% (``memory_clock_5``, 108.9, 95.3 um) / 1.50%
     - 1.06% (a bin memory, 41.8, 19.1 um) / 1.50%
   * - rate / latency
     - 540,000 per second / 1,080 cycles
     - 540,000 per second / 1,081 cycles

Timing by path group
--------------------

Worst setup slack at SS in functional mode at 1,105.92 MHz, in ps, in the
router's timer on each layout with sign-off's SS SPEF
(``flow/report_groups.tcl``, ``GROUPS_STAGE=routed``). The router's timer
reads the derivative 9.9 ps more pessimistically than sign-off (+0.4
against +10.3 ps), as it read 3.0 at the grade (+2.4 against +10.1 ps).

.. code-block:: text

   group                       3.0 (built to 1,228.8)   derivative (built to 1,105.92)   within 50 ps
   bin memory inputs                  +101.6                   +0.4                       53
   capture memory inputs              +135.5                 +100.5                        0
   30 kHz correlator                   +92.8                   +1.3                       74
   15 kHz correlator                   +97.8                   +3.6                       77
   30 kHz scorer                      +100.3                  +11.5                       88
   15 kHz scorer                       +96.3                   +1.2                       66
   decision (best score)              +103.6                 +108.6                        0
   narrowband tests                    +99.6                  +10.0                       38
   decimator                           +98.4                   +8.5                       22
   line detector                       +97.1                   +6.2                       58
   capture FIFO and ingest             +69.8                  +81.6                        0
   scan outputs                       +114.2                 +124.2                        0
   other                               +95.9                  +18.1                       37

No group misses. The derivative's repair and recovery closed every group
that 3.0 built to the grade down to the recovery's 10 ps bound at
1,105.92 MHz, as 2.1 did; the capture memory paths keep 100 ps.

Capture memory paths (``flow/report_capture_paths.tcl``, routed, sign-off
SPEF; wire is the routed length along the path):

.. code-block:: text

   path                    3.0 slack / depth / wire       derivative slack / depth / wire
   into the write data     135.5 ps / 10 / 225 um          100.5 ps /  8 / 288 um
   into the address        281.2 ps /  5 / 180 um          164.5 ps /  9 / 266 um
   into the enables        155.4 ps / 12 / 157 um          111.7 ps / 12 / 151 um
   out of the read data    296.3 ps /  3 / 126 um          359.1 ps /  3 / 112 um

The read data runs 14 um shorter, because every read pin of a wide
memory sits in its lower 37 um. The write data and the address reach
higher up the 84 um edge and run 63 and 86 um longer, and still keep
100 ps or more.

Worst paths of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Sign-off's worst path, +10.3 ps in func SS:
  ``u_prefix.u_correlator15.far_square[77]`` to
  ``u_prefix.u_correlator15.four_energy[16]``.
* Router's timer, bin memory inputs, +0.4 ps: into
  ``g_file15[0]``'s ``wdata_in[40]`` of bin set 0, 15 cells.
* 30 kHz correlator, +1.3 ps: ``u_capture.u_replay.rep_s1[9]`` to
  ``u_prefix.u_correlator30.real_b[14]``, 19 cells: the replay sample fanned
  out through an inverter pair, an AO332 of the product's terms, full
  adders and a carry chain of MAJ gates; 8 of the 19 cells are SLVT.
* 15 kHz scorer, +1.2 ps, 16 cells; line detector, +6.2 ps, 21 cells.
* Hold: +3.3 ps in shift at FF on ``cap_data[27]`` into a FIFO entry,
  +6.8 ps in func at FF on a spare flop's scan link into the ring.

Clock trees
-----------

Latest rising arrival at the register clock pins at SS, with sign-off's SS
SPEF, derates removed; skew is latest less earliest (targets script).

.. code-block:: text

   domain       3.0 skew / insertion    derivative skew / insertion   (ps)
   core_clk         35.0 / 313.3              36.0 / 308.4
   cap_clk          19.2 / 302.3              17.5 / 286.4
   ring_clk          6.3 / 242.8              10.7 / 257.8

   memory clock pins at SS           3.0: 28              derivative: 24, from 276.0 to 296.6

The derivative's tree has 343 cells against 3.0's 318 and draws 2.166 mW
against 2.244 mW. Its four capture memories' clock pins sit at their top
edge, so their clock buffers (``memory_clock_0`` to ``_3``) stand in the
top row at y = 139.9 um. In 3.0 the lower narrow banks' clock pins put
two buffers at y = 95 um, at the inner corner of the L. Sign-off's clock
checks pass: port skew at most 9.2 ps against each port's bound.

Power by kind and unit
----------------------

Standard cells on the workload at TT, mW (``make power-breakdown`` on each
record run):

.. code-block:: text

   kind            3.0      derivative
   clock tree      2.244    2.166
   clock gates     0.168    0.157
   registers       2.909    3.085
   hold buffers    0.194    0.234
   spares          0.208    0.176
   port buffers    0.002    0.003
   other logic     3.844    3.519
   standard cells  9.569    9.340

   unit                           3.0      derivative
   u_prefix.u_correlator30        1.374    1.326
   u_prefix.u_correlator15        1.279    1.233
   u_capture.u_buffer             0.686    0.745
   u_narrowband.u_decimator       0.711    0.683
   u_narrowband.u_tests           0.530    0.539
   u_capture.u_replay             0.519    0.418
   u_narrowband.u_line_detector   0.429    0.404
   u_prefix.u_bin_memory          0.365    0.402
   u_prefix.u_scorer15            0.341    0.336
   u_prefix.u_scorer30            0.189    0.191

The capture buffer takes 0.059 mW and 118.6 um2 more (1,965 cells against
1,434), for its 256 held bits and stages; the registers as a kind take
0.176 mW more. Everything else draws less, because the derivative is sized
for 904.2 ps where 3.0 is sized for 813.8 ps: 1,240 fewer SLVT cells and
0.33 mW less in other logic. Leakage at TT is 0.037 mW against 0.049 mW.
The memories' own views draw 73.43 mW in the derivative, and sign-off
adds 5.03 mW to each of its four wide memories, against 1.03 mW to each of
3.0's eight.

Drop map
--------

Worst VDD drop by 10 um square, top row first ('.' below 0.5%, digits
for 0.5% to 0.9%, letters from A for 1.0%), from sign-off's static drop
run (``scripts/drop_map.py``). 3.0 on the left, the derivative on the
right:

.. code-block:: text

  .........56..              .........5...
  ... ..   ..                ... .5   .7
  ... ..   55                ... ..   ..
  ...5..5 6657               ... ..   ..
  ... ..   55                ... ..   65
  ... .5   8G                ...5..5 6666
  ... 5.   ..                ... .6   55
  ...5..5 6..6..........     ... 5.   .5 ..........
  ... ..   .5 ..........     ... 5.   .8 5.........
  ......5...6...........     ....56................
  .....5................     ......................
  .57.B77579.655.A9.....     .59.966.79.655.A9.....
   .. 776 76 ... 5656...      .. 766 76 ... .......
  6.59A78977A6.79.57....     6559A78978A6.79557....
   .. 555 55 ... .......      .. 555 55 ... .......

3.0's worst point (G, 1.66%) is ``memory_clock_5`` at the inner corner of
the L, where the upper rows' last VDD feed point is at x = 113.4 um. The
derivative has no clock buffer there and reads at most 0.8% in that
square; its worst VDD point is a bin memory on the bottom row (1.06%), and
the VSS figure is the same bin memory's in both (1.50%). The grid and feed
points are the same in both blocks.

The derivative's routed layout is ``runs/wide-routed.png``.
