Layout
======

``ratid`` is laid out flat as an L, with 18 memories placed by script, a
power grid that ends in M8 supply pins, one clock tree for each functional
clock and 16 scan chains. The flow is the ORFS make flow with the project's
hooks in ``flow/``, run by the router that ``tools/`` names. This guide
gives the main sizes and how they were derived, so that you can judge a
change before you run it.

Running the flow
----------------

.. list-table::
   :header-rows: 1

   * - target
     - stages
     - main output
   * - ``make place``
     - synthesis, floorplan, memories, pins, taps, power grid, scan swap,
       global placement, scan stitch
     - ``build/ratid/placed.def``
   * - ``make cts``
     - detailed placement, clock trees, memory clocks, setup and hold repair
       at SS and FF, scan hold repair
     - ``4_cts.odb``
   * - ``make route``
     - global routing with repair, detailed routing, antenna check, fill
       cells
     - ``5_route.odb``
   * - ``make eco``
     - hold and setup mends on the routed layout, with incremental routing
     - ``5_route.odb``, rewritten
   * - ``make final``
     - metal fill, extraction, final timing with the SPEF read per corner
     - ``6_final.def``, ``6_final.v``, ``6_final.spef``
   * - ``make gds``
     - GDS merge with the cells' layouts
     - ``6_final.gds``
   * - ``make views``
     - hand-off views (see below)
     - ``build/ratid/views/``
   * - ``make signoff``
     - the whole chain, then sign-off and the project's own checks
     - ``build/signoff/ratid/report.json``

Results go to ``build/ratid/results/asap7/ratid/base``, logs and reports
beside them. Each target restarts from the stage whose scripts changed.
``BUILD=DIR`` moves the whole build elsewhere, which keeps a trial run apart
from the one that sign-off reads.

Every target above also builds the wide-memory derivative when you add
``VARIANT=wide``. It then reads the derivative's file list (the two files
in ``rtl/wide/`` in place of 3.0's capture buffer and bank), places four
``fakeram_256x128`` in place of the eight ``fakeram_256x64``, builds to
its own constraints at 1,105.92 MHz (``constraints/ratid_wide_func.sdc``
and ``constraints/ratid_wide_shift.sdc``) and writes to ``build/ratid_wide/``. Its
layout runs on six threads, 3.0's on eight, and each count is fixed
because a layout repeats exactly only at the same count.

``VARIANT=rect`` builds the rectangular derivative: 3.0's file list and
memories in a 225.18 x 112.59 um rectangle (``RATID_SLOT``), to the
constraints at 1,105.92 MHz, in ``build/ratid_rect/``, on four threads.
``make signoff`` builds the three layouts side by side and then signs each
block in turn.

Outline
-------

The die is a 1.5:1 rectangle with a notch in the upper right corner, 40% of
its width and 45% of its height, which holds a neighbouring block. The L
therefore covers 1 - 0.40 x 0.45 = 82% of the rectangle. The outline
script sums the synthesized cell area and the memory area and grows the die
one row at a time until that sum fills at most 53% of the core L.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 4,642 um2
   * - memories (8 x 16.72 x 42.0 um, 10 x 8.36 x 33.6 um)
     - 8,427 um2
   * - core L needed at 53%
     - 13,069 / 0.53 = 24,658 um2
   * - die
     - 215.838 x 143.910 um
   * - notch
     - 86.346 x 64.800 um, from (129.492, 79.110)
   * - core margin
     - 1.08 um (four rows) from the die and from the notch
   * - core L as built
     - 24,694 um2, 52.9% at the start

The first estimate is H = sqrt(13,069 / 0.53 / (1.5 x 0.82)) = 141.6 um,
which the row snapping and the margins take to 143.9 um. Scan flops, clock
trees, repair and hold buffers add about 25% to the cell area, which puts
the standard cells near 44% of the free rows after routing.

The notch has a placement blockage and routing obstructions on M1 to M7.
The obstructions start 0.1 um inside the notch, so that the capture pins on
its edges keep their end-of-line spacing. M8 is shut over the notch only
while the grid is built.

Memories
--------

The eight capture banks (``fakeram_256x64``) stand in two blocks against the
top edge and the notch, each block two facing pairs of two banks. Their
pins are on one edge, so each pair faces its pins into a shared channel.
The ten bin memories (``fakeregfile_128x64``) stand in five facing pairs
along the bottom edge.

.. list-table::
   :header-rows: 1

   * - gap
     - width
     - reason
   * - halo around each memory
     - 1.08 um
     - keeps rows and taps clear of the memory edge
   * - pin channel of a capture pair
     - 16.20 um (14.04 um of rows)
     - rows of 14 um or more get taps, so the buffers at the pins are legal
   * - pin channel of a bin pair
     - 16.37 um
     - the pair step is set by the pin tracks (below)
   * - between stacked capture banks
     - 2.16 um
     - abutted banks left no room for the wires of the lower bank's top pins
   * - back to back between pairs
     - 2.16 to 2.33 um
     - two halos, no rows

In the derivative each ``fakeram_256x128`` (16.72 x 84 um) stands where a
stack of two narrow banks stood, at the top of the stack's place, so each
block is one facing pair and holds one capture set, set 0 on the left. The
channels, halos and back-to-back gaps are 3.0's, and the stacking gap is
gone. The power grid gives a wide memory the same nine M5 straps as a
narrow one, since both are 16.72 um wide.

The router reaches the bin memories' 24 nm pins only from some offsets to
the M5 tracks (pitch 0.048 um, offset 0.012 um). Bin pairs therefore start
on multiples of 0.432 um, the common multiple of the track pitch and the
site width, and the R0 memory of each pair sits 0.108 um past such a
multiple, which puts its pin edge on a track. The pair step comes out at
35.424 um. Memories half a track off left several hundred spacing faults at
their pins.

Rectangular derivative
----------------------

The rectangular derivative has no notch. The outline script takes the slot
from ``RATID_SLOT`` (225.18 x 112.59 um), snaps it to the site and row
grid with the same four rows of margin and prints the utilization that
follows (53.2% on the first run). Its eight capture banks stand in one row
under the top edge, each set in a block of two facing pairs against its
side of the core, with a corridor of 15.8 um of rows between the blocks
under the capture pins. The bin memories stand along the bottom edge from
the left corner as in 3.0. The channels, halos and grids of both rows are
3.0's.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - place
   * - ``core_clk``, ``cap_clk``, ``cap_valid``, ``cap_ready``,
       ``cap_header``, ``cap_data``
     - top, M5
     - from the middle outwards, 0.288 um apart, x = 89.1 to 136.1 um
   * - ``res_data``, ``res_valid``, ``res_ready``
     - bottom, M5
     - 0.80 to 0.93 of the width, right of the bin memories
   * - ``ring_clk`` and the ring's four signals
     - bottom, M5
     - 0.94 of the width to the core's right edge
   * - resets and test pins
     - left, M4
     - spread along the edge, as in 3.0

The grid is 3.0's, and every M8 strap runs the whole width: five for VDD
and six for VSS. ``flow/power_sources.tcl`` takes only the 1.6 um straps
(the grid also leaves a 0.1 um VSS shape along the bottom edge in every
block) and gives 55 VDD and 60 VSS feed points, which stand under
``[power]`` in ``signoff/ratid_rect.toml``. The L's points stand in
``signoff/ratid_l_power.toml`` for 3.0 and the wide derivative.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch (um)
     - role
   * - M1, M2
     - 0.018
     - 0.27 (rows)
     - cell rails
   * - M5
     - 0.12
     - 5.4
     - first straps
   * - M5 over each memory
     - 0.12
     - 1.62
     - across the memory's M4 supply stripes, at least 1.2 um from its
       edges
   * - M6
     - 0.288
     - 5.4
     -
   * - M7
     - 0.544
     - 10.8
     -
   * - M7 over each register file
     - 0.544
     - 2.176
     - three pairs, at least 1.2 um from the memory's edges
   * - M8
     - 1.6
     - 21.6
     - block supply pins, seven for each net

The parent feeds the block from M9 straps that cross the M8 pins. Sign-off
takes the feed points as a parent with one M9 pair every 21.6 um would make
them, 58 points for each net, written by ``flow/power_sources.tcl`` (``tclsh``) from the
final DEF. Run it again if the die changes and paste its output under
``[power]`` in the outline's file (``signoff/ratid_l_power.toml`` for the
L).

The drop limit is 2% of the supply for each rail. Sign-off analyses the
drop at its power corner (TT, 0.7 V) with the workload's activity, so the
limit is 14 mV there.

Sign-off takes each memory's power from the memory's own Liberty view and
adds the locked ``macro_mw`` on top. It can add to a view's power but not
replace it. Each view draws 1.345 pJ on every edge of every clock pin, about
2.97 mW a pin on the free-running ``core_clk``. A capture bank has one clock
pin and is topped up by 1.03 mW to the specification's 4 mW. A register file
has two clock pins and draws about 5.9 mW from its view alone, so it gets
nothing added and is judged at about twice the specification's 3 mW. The drop
is therefore judged at about 92 mW of memories, against the 62 mW of the
specification. Both figures assume memory clocks that are not gated, which
is how the block runs them.

The bin-memory row along the bottom edge draws the most current per area.
Its drop builds up on the way from the memories' M4 stripes to the M8 pins,
spread over M8, M7, M6 and M5 (``runs/ir-01.rst``). Each register file
therefore carries three pairs of M7 straps of its own, 0.544 um wide at a
2.176 um pitch, kept 1.2 um from the memory's edges like its M5 straps.
VSS drops more than VDD because the parent's VSS straps cross the M8 pins
10.8 um to the right of the VDD straps, which leaves the leftmost register
file 6 to 14 um from its nearest VSS feed point and right under a VDD one.

The memory grids keep the core straps 0.54 um from each memory, half the
rows' halo of 1.08 um. At the rows' halo the core M5 straps ended one row
short of the memory, so the VSS rail of the row just below each capture
bank had no via up for up to 43 um (the router's grid builder warned of it
as PDN-0257 on all four lower banks). A clock buffer that the tree placed
there on the first layout with port buffers dropped VSS by 16.2 mV, 2.32%
(``runs/signoff-05.rst``).

Clock trees
-----------

Each functional clock passes a scan mux (a synthesized OA222 gate) and then
its tree. The trees are built from LVT buffers (``BUFx4`` to ``BUFx16f``,
``BUFx24`` at the root), with clock wires priced as M5 and a skew bound of
50 ps that leaves 30 ps of the 80 ps target to routing.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - mean insertion at SS (ps)
   * - ``core_clk``
     - about 4,800 registers, 15 clock gates, 28 memory clock pins
     - about 300
   * - ``cap_clk``
     - about 570 registers
     - delayed to ``core_clk``
   * - ``ring_clk``
     - about 380 registers
     - about 250

The insertion estimate for ``core_clk`` is about 350 leaf buffers of 12 to
16 registers, four or five levels above them, the port buffer and the scan
mux: seven to eight stages of 30 to 45 ps at SS, about 300 ps. That leaves
50 ps below the 350 ps limit for the spread of the latest register.

Every path between ``core_clk`` and ``cap_clk`` is timed in one cycle, so
their trees must arrive together. After the trees are built,
``flow/cts_post.tcl`` puts LVT buffers between the ``cap_clk`` mux and its
tree, one at a time, until the two mean arrivals at SS are within half a
buffer (about 12 ps).

The memories are taken off the clock before the trees are built, because
the tree builder would give them a tree of their own, clocked far ahead of
the registers. Afterwards each memory gets a ``BUFx8`` beside its clock
pins, fed from the ``core_clk`` tree net whose FF arrival puts the memory at
the early edge of the registers, the earliest fiftieth of them. The 80 ps
skew target counts the memory clock pins together with the registers, so a
larger advance costs skew directly: 40 ps on the mean took the spread to
113 ps at SS. At the early edge the memories add little to the spread, and
the rest of their 50 ps hold is repaired with buffers, one or two for each
memory input, as the plan's hold budget expects. The log ``4_1_cts.log``
lists the advance of each memory clock pin.

In shift, ``scan_clk`` clocks all three trees through the scan muxes, and
paths between them, ``ring_clk`` to ``core_clk`` among them, are timed in
one cycle. ``scan_clk`` gets a ``BUFx12`` at its pin, and the early trees get
LVT buffers on the ``scan_clk`` pins of their mux until every tree's mean
arrival at SS is within half a buffer of the latest. Synthesis maps a mux to
an OA222 with ``scan_clk`` on two pins, and both are delayed together. These
buffers are outside the functional clock paths.

Timing repair
-------------

Until the trees exist, the port budgets count from the clock edge. After
them, the flow chooses for each clock the register clock pin nearest the
registers' mean arrival at SS and reads the constraints again from a copy
whose reference file names those pins (``flow/flow_references.tcl``), so
that the budgets count from the balanced trees' mean arrival. Both
modes are timed together at SS, TT and FF, the shift file in the flow's own
corners and the functional file in scenes of its own, and setup and hold
are repaired over all of them with a hold margin of 8 ps. TT is included
because shift hold from the functional inputs came out worst there. Global
routing repairs once more on routed parasitics, in the functional mode.

The repair after global routing takes buffers out, and on the first layout
with port buffers it took ``res_ready``'s own buffer, which left the pin on
logic and failed sign-off's electrical check. After the repair that follows
the trees, the buffer at each signal port is therefore kept as it is
(``dont_touch`` in the database). The clock ports are left out: their first
cells belong to the trees.

The routed layout then passes through a scripted ECO (``scripts/eco.sh``),
timed in the sign-off timer on the router's extraction, one session for
each mode and corner: a trim of hold buffers that the timer shows unneeded,
rounds of hold mends, the threshold-voltage recovery and a slew stage. The
router's repair keeps a 20% slew margin on its own wire estimate, which
can read a long net lower than the extraction does: in the release run of
commit ca08b63 one scan-enable net of 17 loads reached 323.6 ps at SS
against the library's 320 ps (``runs/signoff-18.rst``). The slew stage
(``flow/slew_check.tcl``, ``flow/slew_eco.tcl``) lists every pin within
``ECO_SLEW_MARGIN`` (15 ps) of its transition limit and gives its driver
the next drive strength of the same function and flavour; hold buffers,
registers, spares and ``dont_touch`` cells keep theirs, and the changed
nets are routed again. The last timing round fails the ECO on any pin over
its limit. In the signed-off build it sized one buffer and left the worst
pin 13.5 ps under the limit (``runs/signoff-19.rst``).

Output ports
------------

Each output is driven by a buffer of its own that stands at its pin
(``flow/port_buffers.tcl``, run after the scan stitch and before the
resizer). The flow's port buffers were placed where their wires were
shortest, next to their drivers, and the scan outputs had none: in release
1.0, ``scan_out[2]`` ran 300 um from the last flop of its chain, with
41.5 fF and 104 ps of wire at the pin, and a slew of 360 ps there. A parent
then sees each output's slew and delay from one cell, and the timing views,
which model the last cell's drive but not the resistance of a wire behind
it, hold for any load (``runs/views-01.rst``). The resizer buffers the
longer wire ahead of each port buffer.

The hold-buffer limit is 10% of the standard-cell area, about 570 um2 for
5,700 um2 of cells, or about 6,500 ``BUFx2`` cells. The first whole run used
4.6%: the memory inputs, the scan links, and the shift paths between the
trees take most of it.

Spare cells
-----------

From release 2.0 the block carries spare cells, so that a fault found
after tape-out can be mended by a change of metal alone. This section is
the plan; ``flow/spare_plan.tcl`` holds its numbers, ``flow/spares.tcl``
builds it, and the floorplan check holds the layout to it. The plan was
reviewed before the layout was built, and
:doc:`design_review` (rows 27 to 34) lists what the review found and how
the plan changed.

Mix
~~~

A cluster is one of four mixes. The library has no multiplexer, so a
MUX2 is an ``AO22x1`` with an inverter on one select, and a register that
must hold its value on a free clock closes its loop through one. An XOR,
an XNOR and a majority gate (``MAJx2``) make one bit of an adder or a
comparison, as in the scorers' power and threshold terms, and ``FAx1`` a
whole bit; both of its outputs are inverted, so a true bit takes two of
the cluster's inverters. The spare flops are ``SDFHx1``, the library's
only scan flop with the plain flops' pins. A ring default is a gate per
bit in the netlist (a NAND2 where the default is 1, a NOR2 where it is 0,
between the shift register's QN and the reset term), so a changed default
swaps that gate for a spare of the other kind; the ring mix is rich in
both. Bit 0 is the exception: its default 0 is an AND2 whose output also
feeds other logic. ``TIEHIx1`` and ``TIELOx1`` give a constant where a
fix needs one. Gates and ties are LVT, the fastest flavour that the SLVT
limit leaves free of charge.

.. list-table::
   :header-rows: 1
   :widths: 12 58 10 10 10

   * - mix
     - cells, besides the cluster's tie
     - cells
     - flops
     - um2
   * - datapath
     - 3 ``INVx2``, 1 ``BUFx2``, 3 ``NAND2x1``, 3 ``NOR2x1``, 1 ``AOI21x1``,
       1 ``OAI21x1``, 2 ``AOI22x1``, 1 ``OAI22x1``, 4 ``AO22x1``,
       2 ``XOR2x1``, 2 ``XNOR2x1``, 2 ``MAJx2``, 1 ``FAx1``, 1 ``TIEHIx1``,
       1 ``TIELOx1``, 4 ``SDFHx1``
     - 33
     - 4
     - 4.724
   * - ring
     - 2 ``INVx2``, 8 ``NAND2x1``, 8 ``NOR2x1``, 1 ``AOI21x1``,
       1 ``OAI21x1``, 2 ``AO22x1``, 1 ``TIEHIx1``, 1 ``TIELOx1``,
       2 ``SDFHx1``
     - 27
     - 2
     - 2.872
   * - logic
     - 2 ``INVx2``, 1 ``BUFx2``, 2 ``NAND2x1``, 2 ``NOR2x1``, 1 ``AOI21x1``,
       1 ``OAI21x1``, 1 ``AOI22x1``, 1 ``OAI22x1``, 1 ``AO22x1``,
       1 ``XOR2x1``, 1 ``XNOR2x1``, 1 ``MAJx2``, 1 ``TIEHIx1``,
       1 ``TIELOx1``, 2 ``SDFHx1``
     - 20
     - 2
     - 2.537
   * - fill
     - 2 ``INVx2``, 2 ``NAND2x1``, 2 ``NOR2x1``, 1 ``AOI22x1``,
       1 ``OAI22x1``, 1 ``XOR2x1``, 1 ``TIEHIx1``, 1 ``SDFHx1``
     - 12
     - 1
     - 1.385

Count and places
~~~~~~~~~~~~~~~~

Release 1.1 has 5,658 um2 of standard cells, so spares of 1 to 3% of the
cell area come to 57 to 170 um2. They go where a later fix is likeliest:
the prefix scorers and the decision, whose statistic changed once
already, the configuration ring, whose defaults a fix may change, and the
capture port. The count follows from one rule: every register of such a
region lies within the plan's distance, 16 um, of a cluster of the
region's own mix and clock.

.. list-table::
   :header-rows: 1

   * - region (registers found by name)
     - mix
     - clusters on the 2.0 layout
   * - 15 kHz scorer (``u_prefix.u_scorer15.*``)
     - datapath
     - 8
   * - 30 kHz scorer (``u_prefix.u_scorer30.*``)
     - datapath
     - 6
   * - decision and result queue (``u_decision.*``, ``u_result_queue.*``)
     - datapath
     - 3
   * - ring (``u_ring.*``)
     - ring
     - 5
   * - configuration copy and contexts (``u_config_copy.*``, ``u_context.*``)
     - logic
     - 5
   * - capture port: ingest (``u_capture.u_ingest.*``)
     - logic
     - 2
   * - capture port: crossing FIFO (``u_capture.u_fifo.*``)
     - logic
     - 2

A new reset value of one ring field takes a NAND2 for each bit that goes
from 0 to 1 and a NOR2 for each bit that goes from 1 to 0, each within
reach of its own bit's update register. From release 2.1 every field of
n bits (:doc:`interface`) can therefore be paired, bit by bit, with n free
NAND2 and n free NOR2 of the ring clusters within 16 um of its registers,
so that any one field can take any new value. Release 2.0.1 took three
NAND2 of ringn3 for ``thr_w`` and left ``thr30`` one, and on the 2.0
layout ``thr15``, ``thr30``, ``thr_w``, ``thr_be``, ``w_gsm`` and
``w_burst`` fell short of this rule even before that fix. The ring mix
now holds eight of each gate (four up to 2.0), and after the region's
clusters are placed, ``flow/spares.tcl`` adds ring clusters at the
centre of a field's unpaired registers until every field pairs in full,
counting from each cluster's centre with half the block's diagonal less
reach.

Clusters are placed one at a time: each new cluster goes to the register
(for fill, the row point) that lies farthest from all clusters so far,
moved to the centre of the uncovered points within 15 um of it, until no
point lies beyond 15 um, 1 um inside the plan's distance to allow for
legalization. Fill clusters then cover the rest of the rows in the same
way. 16 um is less than twice the mean net length of release 1.1
(400,065 um of wire on 42,790 nets, 9.3 um), so a fix's new wires are
ordinary nets. Row pieces shorter than 5 um, the slivers beside the
memories, hold only fill and are not counted. A cluster whose block of
rows would reach into the notch, past the core's edge or within a
memory's 1.08 um row halo (which contains the memory grid's 0.54 um halo)
moves to the nearest free centre, so no spare lies in the notch or inside
a memory's halo. The five rows above the capture banks hold clusters too:
without them the top edge between the pin channels lay 19 um from the
nearest free centre.

The capture pins on the notch's vertical edge have the capture banks
between them and the rows: the nearest free centre is more than 20 um
away, in the channel between the bank columns. A fix at the capture port
acts on its first registers, the ingest's and the FIFO's, which their
regions cover.

On the 2.0 layout this gave 31 region clusters and 35 fill clusters,
1,256 cells and 162.5 um2, 2.8% of the 5,893 um2 of standard cells, with 131
spare flops (``runs/spares-01.rst``). On the 2.1 layout, with the ring mix
of eight NAND2 and eight NOR2, the five ring clusters that the region rule
places already pair every field, so no field cluster is added: 32 region
clusters and 36 fill clusters, 1,328 cells and 170.0 um2, 3.0% of the
5,621 um2 of standard cells.

Connections
~~~~~~~~~~~

Each cluster has one ``TIELOx1`` (``spare_<cluster>_TIELOx1_tie``) whose
net ``spare_<cluster>_lo`` holds every spare gate input and every spare
flop's D low. Gate outputs are left unconnected, as are the spare
``TIEHIx1`` and ``TIELOx1``. Gates, ties and the tie nets are
``dont_touch``, so the resizer neither sizes nor removes them. Every cell
and net name starts with ``spare_``, then the cluster (``scorer30n2``,
``fill17``), then the planned master and a number; a flop that the
resizer sized keeps its planned name.

The spare flops are not ``dont_touch`` while the tree is built: the tree
builder must buffer their clock nets, and a ``dont_touch`` flop stops it.
Once the tree stands, ``flow/cts_post.tcl`` makes them ``dont_touch``
before the repair. Until release 3.0 the resizer could size or swap them
like any register (on a first 2.0 layout it made all of them RVT and sized
19 up); in 3.0's first release build it sized two for a 50 um scan link
between fill clusters, and legalizing the wider cell moved one 12.3 um
from its cluster's centre, past the 8 um spread of the plan
(runs/signoff-17.rst). The check still counts every scan flop of a cluster
as one of its ``SDFHx1``. Their scan links stay free: a hold buffer, or an
inverter pair that the repair puts on a link, is part of the scan path, and
the check follows buffers and inverters to the loads behind them, which
must be scan inputs. Each region cluster's flops hang on the ungated
root of the clock that most of the region's registers use, the net behind
the scan mux (``ring_clk`` in the ring, ``cap_clk`` at the ingest and the
FIFO, ``core_clk`` elsewhere); a fill cluster takes the root of the
register nearest to it. The tree builder then gives them leaves like any
register, so their skew and insertion are those that sign-off measures.
Most registers of the scorers sit behind clock gates: a fix that needs
such a register keeps it on the free clock and closes its loop through an
``AO22x1``, which is why the datapath mix has one for each flop. SE is on
the scan enable of the nearest register, and the scan stitch, which runs
after the spares are made, puts the flops into the chains by place like
any other; no chain ends on a spare, so ``scan_out`` always has a
functional register behind it. A spare flop cannot serve another clock
domain: its clock would have to move to another tree, which the chain
(with no lockup latch there) and the tree's balance do not allow.

A metal-only fix
~~~~~~~~~~~~~~~~

A fix cuts a spare's inputs from its tie and wires them, and its output,
to the logic. For a flop it rewires D and takes QN (with a spare inverter
where Q is wanted); clock, SE and the chain stay as they are, so the chain
order and length do not change. A fix changes only signal wires and
signal vias on M2 to M7 and V1 to V6. It keeps every supply shape and via
(the rails on M1 and M2, the straps on M5 to M7, the pins on M8), the
base layers and the shapes on M1 (the cells, their pins, taps, fill and
decap cells). A new connection lands on a cell pin with a V1 via, which
sign-off's ``frozen`` check counts as a change on M1, so M1 cannot be held
as a whole layer there; the cells and their M1 shapes are held as base
layers.
The flow inserts no metal fill (its fill step copies the database), so no
fill has to be redone. ``make spares`` writes the map of the routed
layout, and :doc:`integration` describes the procedure.

Costs
~~~~~

The spares cost their area, 162.5 um2 of cells, and their leakage, and
the 131 spare flops are clock sinks: 2.2% more clock loads, whose
switching is part of the power and drop that sign-off measures. The
chains grow by about eight flops each.

Hand-off views
--------------

``make views`` writes into ``build/ratid/views/``:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``ratid.gds``
     - the merged layout
   * - ``ratid.lef``
     - the abstract, with M1 to M7 closed over the L, the notch free of
       obstructions and pins, and M8 holding only the supply pins, so that
       the parent can route M8 and M9 between them
   * - ``ratid_MODE_CORNER.lib``
     - late timing model for ``func`` and ``shift`` at SS, TT and FF,
       written by OpenSTA with one corner loaded, without port drivers or
       loads and without on-chip variation
   * - ``ratid_MODE_CORNER_early.lib``
     - early timing model: the late model with each output's
       clock-to-output and transition tables taken from the block's
       earliest arrivals and slews (``flow/early_view.tcl``)
   * - ``ratid.v``
     - the final netlist
   * - ``ratid_CORNER.spef``
     - parasitics, one copy for each corner, since ASAP7 has one set of
       extraction rules
   * - ``ratid_*.sdc``
     - the constraints of both modes: the grade files, the block's
       reference pins, the mode files and the common file, which read each
       other from their own folder (:doc:`constraints`)

Each Liberty view is written in a session with one corner loaded, because
with several corners loaded every view takes the slow corner's
clock-to-output. The constraints are read with ``timing_view`` set, which
leaves out the port drivers, since the parent times its own drivers.

The model writer gives each output one clock-to-output arc per clock edge,
from the latest path, so the same session then times the block again at
each load of that output's table axis, reading the parasitics anew after
each change of the port loads, and writes the earliest arrival and slew
into the early model. A parent reads the two with ``read_liberty -min``
and ``-max`` (:doc:`integration`). Each axis counts the whole load on the
output: the model's pin capacitance (the wire and pins inside the block)
and the parent's load. Points below the pin capacitance cannot occur and
continue the line through the first two points that can.
