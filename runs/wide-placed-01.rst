First placement of the wide-memory derivative
=============================================

The derivative (commit e393d64) was synthesized at 1,105.92 MHz with all
three flavours at SS and taken through floorplan, scan swap, macro
placement, taps, power grid, global placement, scan stitching, the
placement's buffering and sizing, and the clock trees, with 5% OCV and the
specification's uncertainty in its constraints (``make VARIANT=wide cts``).
Synthesis gave 32,447 cells, 6,507 of them registers, against 3.0's 32,400
and 6,242; the 265 more registers are the held words (256 bits) and the
buffer's stages. Its 62 clock gates include the two new ones. 3.0's figures
below come from the layout of its third release run (bc7bfc7), which was
built to 1,228.8 MHz and is timed here with the 1,105.92 MHz constraints,
so it shows about 90 ps more slack than a layout built to that clock.

.. list-table::
   :header-rows: 1

   * - figure
     - 3.0
     - derivative
   * - die, notch
     - 215.838 x 143.910 um, from (129.492, 79.110)
     - same
   * - cells at the floorplan (without macros), utilization
     - 4,752.7 um2, 53.4%
     - 4,790.6 um2, 53.5%
   * - capture memories
     - 8 ``fakeram_256x64``, two facing pairs two high
     - 4 ``fakeram_256x128``, two facing pairs
   * - scan
     - 16 chains
     - 16 chains of 415 or 416 flops, 6,645 scan flops
   * - worst setup after the clock trees (router's timer, both modes)
     - +1.2 ps at 1,228.8 MHz
     - +19.6 ps at 1,105.92 MHz

``make VARIANT=wide floorplan-check`` passed every check in both modes,
with the memories counted by master (4 ``fakeram_256x128``, 10
``fakeregfile_128x64``). The same check with 3.0's memory list failed on
this layout with "memories FAILED: 0 fakeram_256x64, 8 expected,
fakeram_256x128 is placed but not listed".

Setup by path group
-------------------

Worst setup slack at SS in functional mode at 1,105.92 MHz, in ps, from
``flow/report_groups.tcl`` (``GROUPS_SLACK_MAX=200``). "Resized" is the
detailed placement after buffering and sizing with ideal clocks, "clock
trees" the database after the trees and their repair with propagated
clocks.

.. list-table::
   :header-rows: 1

   * - group
     - 3.0 resized
     - derivative resized
     - 3.0 clock trees
     - derivative clock trees
   * - bin memory inputs
     - 169.5
     - 71.0
     - 131.2
     - 76.7
   * - capture memory inputs
     - 199.3
     - 111.0
     - 112.3
     - 24.9
   * - 30 kHz correlator
     - 46.8
     - 11.8
     - 110.0
     - 31.3
   * - 15 kHz correlator
     - 79.1
     - 8.5
     - 113.0
     - 19.9
   * - 30 kHz scorer
     - 98.2
     - 14.2
     - 111.7
     - 28.0
   * - 15 kHz scorer
     - 89.2
     - -39.2 (3 ends)
     - 116.2
     - 26.3
   * - decision
     - 135.3
     - 123.9
     - over 200
     - 176.5
   * - narrowband tests
     - 91.5
     - 31.6
     - 115.3
     - 26.1
   * - decimator
     - 56.2
     - -61.5 (9 ends)
     - 115.0
     - 19.6
   * - line detector
     - 86.5
     - -19.7 (1 end)
     - 112.1
     - 19.9
   * - capture FIFO and ingest
     - -10.4 (1 end)
     - 36.2
     - 111.0
     - 86.4
   * - other
     - 143.2
     - 84.3
     - 92.8
     - 51.0

With ideal clocks the derivative's decimator misses by 61.5 ps, more than
5% of the period (45.2 ps), on a 22-cell path from the narrowband input
samples into a far tap. It was sized for 904.2 ps where 3.0 was sized for
813.8 ps, and the placement's repair leaves the last tens of ps to the
clock-tree stage's repair, as in 3.0. After the clock trees every group
meets, the worst being the decimator at +19.6 ps, so the gate before the
detailed route is met.

Capture memory paths
--------------------

Worst path of each kind at SS after the clock trees (``flow/report_capture_paths.tcl``).
Depth counts the cells between the start and the end, hold buffers
included; wire is the half perimeter of each net's pins along the path.

.. list-table::
   :header-rows: 1

   * - path
     - 3.0 slack / depth / wire
     - derivative slack / depth / wire
   * - into the write data
     - 112.3 ps / 10 / 215 um
     - 24.9 ps / 12 / 248 um
   * - into the address
     - 363.6 ps / 4 / 233 um
     - 214.4 ps / 8 / 134 um
   * - into the enables
     - 156.7 ps / 14 / 213 um
     - 190.1 ps / 13 / 150 um
   * - out of the read data
     - 308.2 ps / 3 / 144 um
     - 355.5 ps / 3 / 149 um

The derivative's worst write-data path runs from the crossing FIFO's read
pointer through the entry select into ``wd_in[108]`` of set 0's bank 0,
with four hold buffers before the pin; the last of them drives the same bit
of all four memories (102.7 ps). The address now comes from the stage
registers through the read/write select (8 cells). The read data reaches
the replay's sample registers through the set and bank select and the
stream mux in three cells, as in 3.0.

Congestion
----------

Gcell edges over capacity after the global route, in 10 um squares (top row
first, '.' for none), from ``scripts/congestion_map.py`` on each layout's
congestion report. 3.0 (left) had 25, the derivative (right) 13, all
horizontal, none near the capture memories. Both routed without overflow
in the end.

::

  ......................     ......................
  ......................     ......................
  ......................     ......................
  ......................     ......................
  ......................     ......................
  ......................     ......................
  .....41...............     ......................
  .....31...............     .....2................
  ......................     ..2...................
  .....1................     ....1.................
  ......2...............     .......2..............
  ......1...............     ......................
  ......................     ......................
  ..2.1.4....3..........     .........2............
  ....1......1..........     ...........4..........

The placed picture is ``runs/wide-placed.png``: the four wide memories stand
where 3.0's stacks stood, against the top edge left of the notch, and the
bin memories along the bottom edge.

Not checked here: hold, which the routed layout's ECO judges, and the
static drop, which sign-off measures on the routed layout.
