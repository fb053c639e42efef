Integration notes
=================

``ratid`` is delivered as a hardened block for the modem's top level. You
place it with its L-shaped outline so that the digital front end fills the
upper-right notch, next to the capture port and the clock pins on the
notch's inner edges. The figures below come from the signed-off layout of
release 2.0 (``runs/signoff-10.rst``); release 2.0.1 gave the same
figures (``runs/signoff-12.rst``). Release 2.1 changes those listed next.

Release 3.0 serves two speed grades with one layout and one LEF abstract,
byte for byte 2.0's. What the top level needs for each grade:

.. list-table::
   :header-rows: 1

   * - item
     - 1,105.92 MHz (specification)
     - 1,228.8 MHz (faster grade)
   * - ``core_clk`` / ``cap_clk``
     - 904.2 / 3,616.8 ps, 1:4 with aligned edges
     - 813.8 / 3,255.2 ps, 1:4 with aligned edges
   * - ``cap_clk`` setup uncertainty
     - 101.3 ps
     - 91.1 ps
   * - port budgets
     - as below, in ps
     - the same ps, so the result port keeps 339 ps and ``res_ready`` 389 ps
       inside the block
   * - SDC
     - ``views/ratid_func.sdc``, ``ratid_shift.sdc``
     - ``views/ratid_func_1228.sdc``, ``ratid_shift_1228.sdc``
   * - power on the workload at TT (estimate)
     - 103.67 mW, 9.57 mW of it in the standard cells; drop 1.66% on VDD,
       1.50% on VSS
     - 114.84 mW, 10.62 mW of it in the standard cells; drop 1.84% on
       VDD, 1.66% on VSS
   * - setup and hold inside the block (sign-off, SS / shift FF)
     - +68.7 ps / +2.2 ps
     - +10.1 ps / +2.2 ps
   * - rate and latency
     - 540,000 candidates per second, 1,080 cycles (977 ns)
     - 600,000 candidates per second, 1,080 cycles (879 ns)

The Liberty views in ``views/`` hold arcs and clock insertion, which do not
depend on the period; time them with the SDC of your grade. The 3.0 layout
is signed off at both grades: SIGNOFF PASS with ``--record`` and
``--release`` under each grade's configuration, in the release run of
commit bc7bfc7 (``runs/signoff-19.rst``), from which the figures come.
The insertion delays
below are 2.0's; with wires, as sign-off times them, 3.0's ``core_clk``
insertion at SS is 313.3 ps on its latest register, ``cap_clk`` 302.3 ps
and ``ring_clk`` 242.8 ps. Hold inside the block keeps only +2.2 ps in
shift at FF: if the top times the block flat, leave a few ps for hold read
worse there than in the block alone.

Release 3.1 adds the wide-memory derivative ``ratid_wide`` beside 3.0,
for chips whose capture memories come as ``fakeram_256x128`` only. It has
3.0's function at the ports, outline, pins and pin order, so it goes into
the same slot: ``make VARIANT=wide lef-compare`` finds its LEF equal to
3.0's in outline, class and every pin with its shapes, obstructions aside.
What the top level needs for it, and what differs from 3.0:

.. list-table::
   :header-rows: 1

   * - item
     - 3.0
     - derivative
   * - memories
     - 8 ``fakeram_256x64`` and 10 ``fakeregfile_128x64`` (18)
     - 4 ``fakeram_256x128`` and 10 ``fakeregfile_128x64`` (14)
   * - clocks
     - 1,105.92 MHz and the 1,228.8 MHz grade
     - 1,105.92 MHz only (``core_clk`` 904.2 ps, ``cap_clk`` 3,616.8 ps)
   * - views
     - ``views/``
     - ``views/wide/``, with ``ratid_wide_func.sdc``,
       ``ratid_wide_shift.sdc`` and ``ratid_wide_references.sdc``
   * - memory power for the static drop
     - 4 mW per 256x64, 3 mW per 128x64 (each view's own where higher)
     - 8 mW per 256x128, the bin memories as in 3.0
   * - power on the workload at TT (estimate)
     - 103.67 mW, 9.57 mW of it in the standard cells
     - 102.89 mW, 9.34 mW of it in the standard cells; four memories
       fewer leak less
   * - static drop VDD / VSS (estimate)
     - 1.66% / 1.50%
     - 1.06% / 1.50%
   * - setup / hold inside the block (sign-off, func SS / shift FF)
     - +68.7 ps / +2.2 ps
     - +10.3 ps / +3.3 ps
   * - clock insertion at SS on the latest register (sign-off SPEF)
     - ``core_clk`` 313.3, ``cap_clk`` 302.3, ``ring_clk`` 242.8 ps
     - ``core_clk`` 308.4, ``cap_clk`` 286.4, ``ring_clk`` 257.8 ps
   * - scan
     - 16 chains
     - 16 chains of 415 and 416 flops (6,645 scan flops)
   * - latency, rate
     - 1,080 cycles, 540,000 per second
     - 1,081 cycles, 540,000 per second

The figures come from the release run of commit 742167e
(``runs/signoff-20.rst``), which signed both blocks off. The derivative's
layout is built to 1,105.92 MHz, so it has less setup
margin at that clock than 3.0's, which is built to the faster grade. Time
it with its own Liberty views, whose port arcs differ from 3.0's by the
clock insertion above and the port buffers' placement. The scan ports,
resets, ring, spare cells and every other rule of this guide hold for both
blocks.

Release 3.2 adds the rectangular derivative ``ratid_rect``, for a chip
that places the digital front end above the engine across its whole width.
It is 3.0's design, with the same RTL, memories, ports, clocks, modes and
port budgets, in a rectangle twice as wide as tall. Its LEF has 3.0's pin
names, directions and order (``make VARIANT=rect lef-compare``), on other
edges:

.. list-table::
   :header-rows: 1

   * - item
     - 3.0
     - rectangular derivative
   * - slot
     - the L, 215.838 x 143.910 um less the 86.346 x 64.800 um notch,
       25,466.1 um2
     - 225.180 x 112.590 um, 25,353.0 um2, the front end above it
   * - capture port, ``core_clk``, ``cap_clk``
     - the notch's inner edges, M5 and M4
     - top edge, M5, x = 89.1 to 136.1 um, handed out from the middle
       (the clocks at 112.4 and 112.7 um)
   * - result port
     - bottom edge, 68% to 90% of the width, M5
     - bottom edge, 80% to 93% of the width (180.1 to 209.4 um), M5
   * - ring
     - bottom edge, lower right corner, M5
     - bottom edge, 94% of the width to 224.1 um, M5
   * - resets and test pins
     - left edge, M4
     - left edge, M4
   * - supply pins on M8 (1.6 um)
     - seven for each net over the L
     - five VDD and six VSS across the whole width, at 3.0's heights
       from the bottom edge (VDD 6.28, 27.88, 49.48, 71.08, 92.68 um; VSS
       3.08 to 111.08 um every 21.6 um)
   * - metal above the block
     - M8 between the supply pins, M9
     - the same; nothing of the block lies above M8 but its supply pins
   * - clocks
     - 1,105.92 MHz and the 1,228.8 MHz grade
     - 1,105.92 MHz only
   * - views
     - ``views/``
     - ``views/rect/``, with ``ratid_rect_func.sdc``,
       ``ratid_rect_shift.sdc`` and ``ratid_rect_references.sdc``
   * - power on the workload at TT (estimate)
     - 103.67 mW, 9.57 mW of it in the standard cells
     - 103.71 mW, 9.507 mW of it in the standard cells
   * - static drop VDD / VSS (estimate)
     - 1.66% / 1.50%
     - 1.13% / 1.47%
   * - setup / hold inside the block (sign-off, func SS / shift FF)
     - +68.7 ps / +2.2 ps
     - +10.0 ps / +6.8 ps
   * - clock insertion at SS on the latest register (sign-off SPEF)
     - ``core_clk`` 313.3, ``cap_clk`` 302.3, ``ring_clk`` 242.8 ps
     - ``core_clk`` 302.9, ``cap_clk`` 303.5, ``ring_clk`` 295.6 ps
   * - latency, rate
     - 1,080 cycles, 540,000 per second
     - 1,080 cycles, 540,000 per second

The figures come from the release run of commit dba450b
(``runs/signoff-21.rst``), which signed the three blocks off. Sign-off takes the feed points of a
parent whose M9 straps cross the M8 pins in pairs every 21.6 um, VDD from
5.4 um and VSS from 16.2 um, 55 VDD and 60 VSS points: give the block at
least as many, or judge its drop with your own. The block is built to
1,105.92 MHz, so time it with its own Liberty views, whose port arcs differ
from 3.0's by the clock insertion and the port buffers' places. The scan
ports, resets, ring, spare cells and every other rule of this guide hold
for it.

Release 2.1 has 2.0.1's function and the same outline, pins, pin order,
memory placement and LEF abstract, byte for byte. What the top level sees
change:

* the timing views in ``views/``: the block's clocks arrive later, since
  42 new clock gates stand in the trees (``core_clk`` at its registers
  282 ps at SS on sign-off's mean, 2.0.1: 262 ps; ``ring_clk`` 254 ps
  against 238 ps; ``cap_clk`` unchanged at 279 ps), and the port arcs
  move with them;
* power on the workload at TT of 103.4 mW (2.0.1: 107.0 mW, estimates),
  9.3 mW of it in the standard cells, which lowers the block's static drop
  to 1.06% on VDD and 1.50% on VSS;
* 68 clusters of spare cells (1,328 cells), whose ring clusters give every
  configuration field a NAND2 and a NOR2 per bit (below).

Release 2.0.1 is release 2.0 with the reset value of ``thr_w`` lowered
from 16 to 13 by a change of metal alone (below, Spare cells and
metal-only fixes). Its LEF abstract, pins and every figure of this guide
are 2.0's; its timing views in ``views/2.0.1/`` differ from 2.0's by at
most 1.8 ps on the ring's ports and two scan inputs. Drop it in where 2.0
was.

Release 2.0 has release 1.1's function in its RTL, spare cells for
metal-only fixes, and a layout built again from that RTL. Its outline,
pins, pin order and LEF abstract are byte for byte those of 1.0.1 and
1.1, so nothing in your floorplan changes. What you see differently from
1.1:

* the timing models in ``views/``, with new arcs: the clock insertion
  below changed (``ring_clk`` 37 ps earlier, ``cap_clk`` 27 ps later at
  SS) and the port arcs with it;
* scan chains of 379 and 380 flops, 131 of them spare flops, with 7
  lockup latches;
* 66 clusters of spare cells (below), and a power of about
  107 mW on the workload at TT (estimate).

The ring is as in 1.1, with the field ``floor_depth`` (bits 124:122,
default 3, :doc:`interface`); images written for 1.0.1 carry 0 there, so
write 3 to keep the default.

Outline and keep-outs
---------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die (bounding rectangle)
     - 215.838 x 143.910 um
   * - notch, upper right
     - 86.346 x 64.800 um, from (129.492, 79.110) to the die corner
   * - block area (the L)
     - 25,466.1 um2 of die (24,855.7 um2 of core rows), 31,061.3 um2 of
       bounding rectangle
   * - metal in the notch
     - none on any layer: the notch is yours from M1 to M9
   * - block's own layers
     - M1 to M7 for signals, M8 for the supply pins

The LEF closes M1 to M7 over the L and leaves the notch open. M8 holds only
the supply pins, so your M8 and M9 may cross the block between them, and
nothing else of the block lies above M8.

Views
-----

``make views`` builds the hand-off views into ``build/ratid/views/`` from
the routed database. The LEF and the Liberty files are also committed in
``views/``, and sign-off proves them equal to the ones just built.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``ratid.gds``
   * - abstract
     - ``ratid.lef``
   * - timing models
     - ``ratid_func_<corner>.lib`` and ``ratid_shift_<corner>.lib`` for SS,
       TT and FF (late), each with ``ratid_<mode>_<corner>_early.lib``
       (early), written in a session with one corner loaded and from
       constraints without port drivers
   * - netlist
     - ``ratid.v`` (final, with scan)
   * - parasitics
     - ``ratid_<corner>.spef`` (one extraction; ASAP7 has one set of RC
       rules)
   * - constraints
     - the grade files ``ratid_func.sdc`` and ``ratid_shift.sdc`` (and for
       3.0 ``ratid_func_1228.sdc`` and ``ratid_shift_1228.sdc``; in the
       derivatives ``ratid_wide_`` and ``ratid_rect_`` stand for
       ``ratid_``), the block's reference pins ``ratid_references.sdc``
       (``ratid_wide_references.sdc``, ``ratid_rect_references.sdc``), the
       mode files ``ratid_func_mode.sdc`` and ``ratid_shift_mode.sdc``, and
       ``ratid_common.sdc``. Read a grade file: it reads the others from its
       own folder, with standard SDC and Tcl only, so the set reads
       anywhere with the netlist loaded.

``make views-check`` compares the views with the routed block
(:doc:`checks`). The timing models leave out the driving cells, so you
time your own drivers into the block's pins. They carry no on-chip
variation, so derate them as you derate any cell.

Read both models of a mode and corner, the early one for the minimum and
the late one for the maximum analysis::

    read_liberty -min ratid_func_FF_early.lib
    read_liberty -max ratid_func_FF.lib

The late model holds each output's latest clock-to-output, the early one
its earliest: paths of different length reach most outputs, and the
earliest arrival lay up to 28 ps below the latest at SS on release 1.0's
layout. The two carry the
same setup and hold arcs. Each output's tables are indexed by the whole
load on it, which your timer sums from the model's pin capacitance (the
block's own wire and pins) and your load. Every output is driven by a
buffer at its pin, so that wire is under a few fF. With the models read
this way, every clock-to-output, setup and hold arc of both modes agrees
with the block's own timing within 3 ps or 1% at SS, TT and FF
(``runs/views-01.rst``).

Release 1.0's single models were off for three reasons, measured on its
layout at func SS:

* The model writer's table is the arrival at the pin with no outside
  load, plus the last cell's own delay change with load. It leaves out
  the resistance of the wire after the last cell. ``scan_out[2]``, 300 um
  from its driver with 41.5 fF of wire, read 541.4 ps in the model against
  556.3 ps in the block at 6 fF outside. Its transition was the driver's
  203.5 ps, against 359.5 ps at the pin. The port buffers now keep that
  wire under 1.3 fF.
* The writer merges all paths to an output into one arc, from the
  latest. The earliest arrival lay up to 25.8 ps below it on ``res_data``
  (28.0 ps in shift mode). The early models mend this.
* The writer wants no outside load: with the SDC's loads kept, the load
  counted twice and ``res_data`` read 34.0 ps long. It leaves the
  derates out, so models written with and without them were the same.

Pins
----

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - layer
   * - ``core_clk``, ``cap_clk``, ``cap_valid``, ``cap_ready``,
       ``cap_header``, ``cap_data``
     - the notch's lower and left inner edges, handed out from the inner
       corner
     - M5 on the lower edge, M4 on the left edge
   * - ``res_data``, ``res_valid``, ``res_ready``
     - bottom edge, 68% to 90% of the width
     - M5
   * - ``ring_clk``, ``ring_din``, ``ring_shift``, ``ring_update``,
       ``ring_dout``
     - bottom edge, lower right corner
     - M5
   * - resets, ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - left edge
     - M4
   * - ``VDD``, ``VSS``
     - M8 straps across the L, seven for each net
     - M8

Clocks
------

``core_clk`` and ``cap_clk`` must come from one clock generator with their
rising edges aligned at the block's pins. Every path between them is timed
in a single cycle, so your tree must deliver the two pins with no more skew
than your own budget allows on top of the block's. ``ring_clk`` is
asynchronous to both. ``scan_clk`` is used only in shift mode.

Inside the block each clock has a tree from its pin. Balance your tree to
the block's mean insertion delay below. It is the latency at which the
block's port budgets start (the mean arrival at its registers).

.. list-table:: Insertion delay from the pin of 3.0, release 3.2.1 (ps; sign-off's parasitics, derates removed)
   :header-rows: 1

   * - clock sinks
     - SS mean
     - SS range
     - TT mean
     - FF mean
   * - ``core_clk`` registers (5,436, spares included)
     - 293.5
     - 277.6 to 313.3
     - 219.2
     - 178.3
   * - ``core_clk`` memory clock pins (28)
     - 290.6
     - 279.7 to 302.7
     - 216.2
     - 175.0
   * - ``cap_clk`` registers (576)
     - 286.9
     - 282.9 to 298.6
     - 214.6
     - 174.0
   * - ``ring_clk`` registers (404)
     - 237.2
     - 234.9 to 244.9
     - 179.4
     - 147.6

Each domain's skew and insertion count its registers and memory clock pins
together (``make targets``); on 3.0 every memory clock pin lies inside its
registers' range at every corner. The port budgets count from each block's reference pins,
whose early and late arrival lie within 1 ps of the registers' mean early
and late arrival (``constraints/ratid_references.sdc`` gives the means with
the derates). ``runs/signoff-22.rst`` gives the derivatives' figures.

``cap_clk`` is delayed inside the block toward ``core_clk``'s registers;
on this layout its registers' mean arrival lies 6.6 ps before ``core_clk``'s
at SS, and every
path between the two is timed with it. With the two pins aligned, the
crossing between them needs nothing from you.

Port budgets
------------

Budgets are in ps and count from the mean clock arrival at the block's
registers. Input budgets are the external delay that you may use before
the block's pin; output budgets are the external delay that the block
leaves to you after its pin.

.. list-table:: Functional mode
   :header-rows: 1

   * - ports
     - clock
     - input max / min
     - output max / min
     - driver or load assumed
   * - ``cap_data``, ``cap_header``, ``cap_valid``
     - ``cap_clk``
     - 1,630 / 60
     -
     - ``BUFx8_ASAP7_75t_R``
   * - ``cap_ready``
     - ``cap_clk``
     -
     - 1,450 / 0
     - 4 fF
   * - ``res_data``, ``res_valid``
     - ``core_clk``
     -
     - 450 / 0
     - 10 fF
   * - ``res_ready``
     - ``core_clk``
     - 400 / 20
     -
     - ``BUFx4_ASAP7_75t_R``
   * - ``ring_din``, ``ring_shift``, ``ring_update``
     - ``ring_clk``
     - 8,000 / 0
     -
     - ``BUFx4_ASAP7_75t_R``
   * - ``ring_dout``
     - ``ring_clk``
     -
     - 8,000 / 0
     - 6 fF
   * - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 180 / 0
     - 180 / 0
     - ``BUFx4_ASAP7_75t_R``, 6 fF

In shift mode every data port is timed against ``scan_clk`` (100 MHz) with
2,000 ps of input and output budget and a minimum of 0. The clock pins are
driven by ``BUFx8_ASAP7_75t_R`` (``core_clk``, ``cap_clk``) and
``BUFx4_ASAP7_75t_R`` (``ring_clk``, ``scan_clk``), the resets and test
controls by ``BUFx4_ASAP7_75t_R``.

Resets
------

The three resets are active low. Each may be asserted at any time,
independently and without a clock edge, and is released through a
two-stage synchronizer and one more register in each clock domain that it
reaches. Every clock must run while a reset is asserted.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - note
   * - ``core_rst_n``
     - 8 ``cap_clk`` cycles (28.9 ns)
     - does not disturb the capture source; the engine drops the rest of
       the interrupted capture
   * - ``cap_rst_n``
     - 8 ``cap_clk`` cycles (28.9 ns)
     - must also reset the capture source, which starts again with beat 0
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles (80 ns)
     - loads the default configuration

No order is required. At power-up, assert all three together and release
them in any order once every clock runs. Each reset pin is bounded to one
``core_clk`` period to its synchronizers (``set_max_delay 904.2``) and has
no hold check. :doc:`interface` gives what each reset clears.

Power
-----

The supply pins ``VDD`` and ``VSS`` are seven M8 straps for each net,
1.6 um wide at a 21.6 um pitch, over the whole L and not over the notch.
Join them from M9. The drop figure assumes M9 straps in pairs every 21.6 um
across the die, VDD at x = 5.4 + 21.6 k um and VSS at x = 16.2 + 21.6 k um,
which feed the block at 58 points for each net.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - static drop, VDD (estimate, typical-only memory views)
     - 1.07%, 7.5 mV
   * - static drop, VSS (estimate)
     - 1.52%, 10.6 mV at the leftmost bin memory
   * - limit of this level
     - 2% per rail
   * - power on the workload (estimate)
     - 106.9 mW at TT, 94.1 mW of it in the memories

The 2% is the limit of this level, and your own drop adds to the block's,
so keep your share of the chip's budget separately. The drop was judged at
about 92 mW of memories (:doc:`layout`), more than the specification's
62 mW, with memory clocks that are not gated.

Scan
----

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - chains
     - 16, ``scan_in[i]`` to ``scan_out[i]``, of 379 and 380 flops (6,072
       in all, 131 of them spare flops). Release 1.1: 364 to 409 flops
       (5,941 in all). Release 1.0.1: 13 of 365 flops and 3 of 364 (5,837
       in all)
   * - shift clock
     - ``scan_clk``, 100 MHz, at the block's left edge
   * - shift mode
     - ``scan_mode`` and ``scan_en`` high
   * - capture
     - not timed by the block's constraints, which hold functional mode
       and shift mode only
   * - lockup latches
     - ``DLLx1`` latches (``scan_lockup_*``) where a chain passes from one
       clock tree to another
   * - polarity
     - ASAP7's scan flop has only an inverted output, so a chain inverts at
       every stage that is not followed by an inverter

In shift mode ``scan_mode`` routes ``scan_clk`` to every tree, holds the
synchronized resets inactive and makes the clock gates transparent. Hold
``scan_clk`` low in functional mode, and ``core_clk``, ``cap_clk`` and
``ring_clk`` low in shift mode. The chain order and polarity come from the
final netlist; ``make scan-sim`` shifts a pattern through every chain of it.

Configuration ring
------------------

After ``ring_rst_n`` rises, hold ``ring_shift`` and ``ring_update`` low
for four ``ring_clk`` edges. Then shift the 256 bits of a configuration into
``ring_din``, bit 0 first, one bit a ``ring_clk`` edge with ``ring_shift``
high, then raise
``ring_update`` for one ``ring_clk`` cycle. A configuration is in force for
every candidate that starts at least 40 ``core_clk`` cycles after the
``ring_clk`` edge that took ``ring_update``. ``ring_dout`` returns the ring
for a read-back. :doc:`interface` lists the fields and their defaults.

Spare cells and metal-only fixes
--------------------------------

From release 2.0 the block carries clusters of spare cells, 68 in
release 2.1 (:doc:`layout`, Spare cells). ``make spares`` writes the map of the routed
layout, one line per cluster with its mix, centre, cells and the clock of
its flops, and holds it to the plan. Every spare is named
``spare_<cluster>_<master>_<n>``, its inputs are on the cluster's tie net
``spare_<cluster>_lo`` and its outputs are open, except the flops' QN,
which feeds the next scan input. From release 2.1 each configuration
field of n bits has n free NAND2 and n free NOR2 of the ring clusters
within 16 um of its update registers, paired one to one, so that a fix
can give any one field any new reset value.

Release 2.0.1 is the first such fix: it lowers the reset value of
``thr_w`` from 16 to 13 with four spare gates of cluster ringn3, and
changes nothing else (``runs/eco-201.rst``). A metal-only fix goes as it
did there:

#. Change the RTL, bench, model and cases in a patch in ``eco/``, which
   ``make eco-source`` applies to a copy, and synthesize the patched RTL
   with the released script (``make eco-synth``); that netlist is the
   reference of equivalence. For logic beyond a default, the changed
   registers and their fan-in cones are the fix (release 1.1's ECO, at
   commit cb27597, gives a script that finds them by simulating both
   netlists on the same random words).
#. Map each new gate onto a spare of the same function within 16 um of the
   logic it joins, from the map. A changed ring default swaps the bit's
   NAND2 (default 1, on the inverted ring reset) for a spare NOR2
   (default 0, on the ring reset), or the reverse; ``eco/ring_defaults.py``
   lists the changed bits from the two ring sources. A register takes a
   spare flop of the same clock (the map's ``clock`` column); behind a
   clock gate it closes its loop through a spare ``AO22x1``, and a
   synchronous reset goes into a gate in front of D. A spare flop of
   another clock domain must not be used.
#. In a session on the routed database (``make eco-patch``,
   ``eco/patch.tcl``), find the cells by query, take the chosen inputs off
   the tie net, connect them and the outputs to the logic, and cut the old
   gate's output. Spares and tie nets are ``dont_touch``; the flag is
   lifted for the edit and set again. Rename a spare flop after its RTL
   register, so that equivalence pairs it; it keeps its clock, SE and scan
   links.
#. Destroy the changed nets' wires, mark every other signal net special
   so that the router holds its wires, route on M2 to M7 with antennas
   mended by metal alone, clear the flags and check the whole layout's
   rules, wiring and antennas. Nothing on M1 but V1 landings, no supply
   shape and no cell may change. The result is the fill stage of a flow
   variant of its own (``build/ratid/results/asap7/ratid/2.0.1``), from
   which the flow's final stages report, extract and stream the GDS
   (``make eco-gds``).
#. Sign off the patched layout with its own configuration
   (``signoff/ratid_201.toml``): a ``[frozen]`` section against the
   released DEF that keeps ``base_layers``, ``ports``, ``pins``,
   ``pin_order`` and ``outline`` and the supply layers above M7, and goals
   of no cell added, removed, resized or moved and at most the estimated
   count of rerouted nets. Run ``make eco-spares`` with the list of spares
   that the ECO wrote: it fails when another spare is connected or a
   listed one is left open (``make eco-spares-fault`` shows both).

New defaults of release 2.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - 2.0 default
     - 2.0.1 default
   * - ``thr_w``
     - 23:16
     - 16
     - 13

Only the reset value changes. A ring image that writes ``thr_w`` works as
before, and images written for 2.0 with 16 there keep 2.0's behaviour;
write 13 to take the new default. The copy into the core domain takes the
new value after ``core_rst_n`` or ``ring_rst_n`` like any other bit.

Known limitations
-----------------

* At release 2.0's ``thr_w`` of 16, WCDMA was missed in 2 to 6 of 40
  seeds of each WCDMA class of the bench in the model. At 2.0.1's 13,
  every WCDMA capture at the bench's levels is found on 40 seeds not used
  to choose it; the weakest clears the threshold by 0.18 (a line
  statistic of 13.18), and weak WCDMA 3 dB under the bench's level is
  still missed in 1 of 40 (``runs/eco-201-rates.rst``).
* With WCDMA and LTE in one capture, 2.0.1 names WCDMA where 2.0 named
  OFDM in 1 of 40 seeds: at equal weights a tie goes to WCDMA.
* In release 2.0.1 the fix took 3 of the 4 NAND2 spares of cluster
  ringn3, the only ring cluster within 16 um of ring bits 10 to 14
  (``thr30``). From release 2.1 every field pairs each bit with its own
  free NAND2 and NOR2 of the ring clusters within 16 um.
* Release 2.1's worst setup slack at SS is +10.3 ps, the bound of its
  threshold-voltage recovery (2.0.1: +25.8 ps).
* In release 1.0.1 a DC or in-band tone sets both prefix flags and is
  reported as OFDM 15 kHz or NR 30 kHz wherever it lies outside the
  decimator's passband. Release 1.1 sets a prefix flag only where the
  correlation also falls ``floor_depth`` octaves under the threshold in
  both numerologies (:doc:`algorithms`). In the model, on 40 seeds not
  used to choose the default, tones at six offsets from 30 dB to -6 dB
  signal-to-noise ratio set a prefix flag in 4 of 2,400 captures (1.0.1:
  1,793), all at -5 and -6 dB, and noise alone in none. Detection of every
  technology at the bench's signal-to-noise ratios is unchanged.
* A tone on a real cell raises the floors. In release 1.1 a weak LTE cell
  under a +1.5 MHz tone 4 dB weaker is found in 1 of 40 seeds (1.0.1: 40),
  and at 2 dB or closer in none, where 1.0.1 found all. A weak NR cell
  under such a tone is reported wrongly in 1 of 40 seeds at -4 dB (1.0.1:
  32) and 3 of 40 at -6 dB (both releases), through the tie of equal
  weights. This is a listed miss (capture ``nr_weak_tone``).
* In-band tones inside the decimator's passband still decode as GSM, as
  an FCCH burst does. The floor test clears their prefix flags only.
* NB-IoT loses its w15 bonus in 2 of 40 seeds at 20 dB and 1 of 40 weak
  ones, where its floor is not met. The code stays NB-IoT at the default
  ``min_score``.
* A ``thr15`` or ``thr30`` of 0 clears both prefix flags in release 1.1.
* The memories have typical-only timing and power views. The memory paths'
  timing, the power and the drop are estimates. The timing carries a
  derate of 10% on the memories for this.
* The SPEF is one extraction, used at every corner.
* The timing models give the block's boundary only. Flat timing of the top
  with the block's netlist and SPEF is yours to run, and hold inside the
  block can read a few ps worse there than in the block alone.
