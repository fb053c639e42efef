First placement of the rectangular derivative
=============================================

The derivative was synthesized from 3.0's RTL at 1,105.92 MHz with all
three flavours at SS and taken through floorplan, scan swap, macro
placement, taps, power grid, global placement, scan stitching, the
placement's buffering and sizing, and the clock trees, with 5% OCV and the
specification's uncertainty in its constraints (``make VARIANT=rect cts``,
four threads, on the floorplan scripts of commit 6eca78c).
Synthesis gave 31,317 cells, 6,242 of them registers, against 32,400 for
3.0's layout, which was synthesized for 1,228.8 MHz. 3.0's figures below
come from the layout of its release run (742167e), timed here with the
1,105.92 MHz constraints, so they show about 90 ps more slack than a
layout built to that clock would.

.. list-table::
   :header-rows: 1

   * - figure
     - 3.0
     - derivative
   * - die
     - 215.838 x 143.910 um less the notch, 25,466.0 um2
     - 225.180 x 112.590 um (2.0000:1), 25,353.0 um2
   * - cells at the floorplan (without macros), utilization
     - 4,752.7 um2, 53.4% of the L
     - 4,677.8 um2, 53.2% of the core
   * - capture memories
     - two blocks of facing pairs, two high, left of the notch
     - one row under the top edge, a block a set, 15.8 um corridor
   * - scan
     - 16 chains, 7 lockup latches
     - 16 chains of 398 or 399 flops, 7 lockup latches
   * - spares
     - 74 clusters
     - 74 clusters (41 in the regions, 33 to fill), 191.8 um2
   * - worst setup after the clock trees (router's timer, both modes)
     - +1.2 ps at 1,228.8 MHz
     - +18.1 ps at 1,105.92 MHz

Setup by path group
-------------------

Worst setup slack at SS in functional mode at 1,105.92 MHz, in ps, from
``flow/report_groups.tcl`` (``GROUPS_SLACK_MAX=200``). "Resized" is the
detailed placement after buffering and sizing with ideal clocks, "clock
trees" the database after the trees and their repair with propagated
clocks. 3.0's columns are those of ``runs/wide-placed-01.rst``.

.. list-table::
   :header-rows: 1

   * - group
     - 3.0 resized
     - derivative resized
     - 3.0 clock trees
     - derivative clock trees
   * - bin memory inputs
     - 169.5
     - 62.5
     - 131.2
     - 117.6
   * - capture memory inputs
     - 199.3
     - 193.1
     - 112.3
     - 64.0
   * - 30 kHz correlator
     - 46.8
     - 24.6
     - 110.0
     - 25.4
   * - 15 kHz correlator
     - 79.1
     - 15.7
     - 113.0
     - 20.0
   * - 30 kHz scorer
     - 98.2
     - 34.1
     - 111.7
     - 18.0
   * - 15 kHz scorer
     - 89.2
     - 30.9
     - 116.2
     - 19.6
   * - decision
     - 135.3
     - 98.7
     - over 200
     - 119.1
   * - narrowband tests
     - 91.5
     - 1.1
     - 115.3
     - 37.6
   * - decimator
     - 56.2
     - 0.1
     - 115.0
     - 20.0
   * - line detector
     - 86.5
     - 2.7
     - 112.1
     - 19.3
   * - capture FIFO and ingest
     - -10.4 (1 end)
     - 136.4
     - 111.0
     - 163.1
   * - result port
     - not reported
     - 158.1
     - not reported
     - 152.0
   * - other
     - 143.2
     - 86.2
     - 92.8
     - 55.7

Every group meets with ideal clocks and after the clock trees, so the 5%
gate before the detailed route (45.2 ps) is met at both stages. The
narrowband path, the decimator and the line detector end the placement's
repair near zero and gain 17 to 36 ps in the tree stage's repair, as in the
wide derivative. The capture memory inputs lose 48 ps against 3.0 after the
trees, since the write data now runs from the corridor to both ends of the
capture row.

Buses
-----

Worst path through each bit of the memories' data pins after the clock
trees, with the wire along it (half perimeter of each net's pins),
from ``flow/report_buses.tcl``, in um and ps.

.. code-block:: text

   bus                     3.0 mean / 90% / longest / slack     derivative mean / 90% / longest / slack
   capture write data        165.0 / 193.1 / 215.2 / 112.3         233.6 / 267.0 / 335.6 /  64.0
   capture read data          93.2 / 133.9 / 176.8 / 308.2         112.5 / 173.4 / 201.0 / 318.1
   bin write data            145.1 / 172.5 / 190.5 / 131.2         149.9 / 182.5 / 193.2 / 117.6
   bin read data              77.6 / 114.7 / 158.7 / 368.1          80.3 / 112.5 / 137.7 / 382.2

The write data runs 42% longer on the average bit, as the plan expected,
and keeps 64 ps; its worst path runs from the crossing FIFO's read pointer
into ``wd_in[32]`` of set 1's bank 2. The read data runs 21% longer, and the
bin buses keep 3.0's length within 3%.

Congestion
----------

Gcell edges over capacity after the global route, in 10 um squares (top row
first, '.' for none), from ``scripts/congestion_map.py``. The derivative
has 116, all horizontal, against 3.0's 25. The global router's final report
gives 125 overflowing edges, 84 of them on M6. They stand over the inner
capture banks and their pin channels (x = 80 to 140 um), where the capture
pins' wires and the write data cross the capture row on M6, the only
horizontal layer over a memory below M7, and at the mouths of two bin pair
channels. The detailed route cleared them all: 0 violations after 27 s.

::

  ........75..87.........
  ........9...94.........
  ........4...13.........
  ........1....6.........
  ........3..............
  .........1.............
  ........11.............
  .......................
  ......1................
  ...........1...........
  ......7.32.4...........
  ......9....2...........

The placed picture is ``runs/rect-placed.png``: the capture row under the
top edge with the capture pins over the corridor, the logic band, the bin
row along the bottom edge with the scorers to its right, the result and
ring pins on the bottom edge and the test pins on the left edge.

Not checked here: hold, which the routed layout's ECO judges, and the
static drop, which sign-off measures on the routed layout.
