Sign-off checks
===============

The sign-off run judges timing, power, layout and the testbench. Short
checks of the project cover what it does not measure: the layout targets of
the routed design, a scan shift through every chain of the final netlist,
a four-state check of the RTL after reset, the hand-off views against the
routed design, the spare cells against their plan, and RTL mutants of the
prefix floor. Each prints its progress,
ends with a ``PASS`` or ``FAIL`` line with its figures, and exits non-zero
on a miss or on anything that it cannot read.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - command
     - checks
     - reads
   * - ``make targets``
     - SLVT share, clock skew and insertion delay over registers and
       memory clock pins, hold-buffer area, utilization over the L;
       ``make targets-fault`` must fail on parasitics with one memory
       write clock pin made late
     - the routed DEF, Liberty of every corner, SPEF if given, the
       block's functional SDC, the synthesized netlist
   * - ``make reference-check``
     - each reference pin of the port budgets lies within 1 ps of its
       clock's mean early and mean late register arrival at SS, TT and FF;
       ``make reference-check-fault`` must fail on a copy that names the
       farthest ``core_clk`` register; ``make reference-pins`` writes the
       block's reference file
     - the routed DEF and SPEF, Liberty of every corner, both modes' SDC,
       the block's reference file
   * - ``make handoff-sdc``
     - each grade file read from an empty folder of the shipped SDC files
       equals the read from the project's root, every port delay with a
       reference pin (CI; the views check does the same on the views)
     - the synthesized netlist, the block's SDC files
   * - ``make scan-sim``
     - every chain shifts a pseudo-random sequence with its own length and
       polarity
     - the final netlist (``6_final.v``)
   * - ``make scan-sim-placed``
     - the same on the netlist that placement writes after stitching
     - ``build/ratid/placed.def``
   * - ``make xcheck``
     - no unknown control output after reset, no unknown record while
       ``res_valid`` is high
     - the RTL, the macro models and ``tests/cases``
   * - ``make views-check``
     - the LEF abstract and the twelve Liberty views (late and early, each
       mode and corner) agree with the routed design, and each shipped
       grade file reads alone as sign-off reads it
     - ``$(BUILD)/views``, the routed DEF and SPEF, Liberty of every
       corner, both modes' SDC
   * - ``make spares``
     - count, mix, spread, reach and keep-outs of the spare clusters; each
       region's registers near its own clusters; each ring field's bits
       paired with free NAND2 and NOR2 spares of the ring clusters within
       reach; spare flops on their region's ungated clock; inputs tied,
       outputs open; writes the map
     - the routed DEF, ``flow/spare_plan.tcl``
   * - ``make floorplan-check``
     - the same spare rules on the placed layout, with the floorplan and
       scan targets (CI); ``make floorplan-check-fault`` must fail on a
       copy with a scorer cluster and a ring cluster removed, an input
       open, and a spare flop's scan link led through two inverters that
       also drive a logic input
     - ``build/ratid/placed.def``
   * - ``make power-breakdown``
     - the standard-cell power of a sign-off run by kind of cell, clock
       domain and unit, and leakage by flavour at TT and SS
     - a sign-off run's ``power/instances.tsv`` (``POWER_RUN``), the final
       netlist, the cell LEFs and Liberty
   * - ``make floor-mutants``
     - 31 RTL mutants of the prefix floor through all twelve bench runs;
       a survivor must be argued in ``tests/mutants/floor/survivors.txt``;
       ``make floor-mutants-selftest`` must fail on a no-op patch
     - ``rtl/``, ``tb/``, ``tests/cases``, ``design.json``
   * - ``make unit``
     - the line detector's ``power`` and ``fw`` against the test's own
       reference at four and two lanes (CI); ``make unit-fault`` must fail
       on a copy without bit 12 of lane 2's Q square
     - ``rtl/ratid_line_detector.v``, ``tests/unit/``

   * - ``make VARIANT=wide lef-compare``
     - the derivative's LEF against 3.0's committed one: outline, class and
       every pin in order with its shapes, obstructions aside;
       ``make VARIANT=wide lef-compare-fault`` must fail on a copy with
       ``cap_data[0]`` moved
     - ``views/ratid.lef``, ``build/ratid_wide/views/ratid.lef``
   * - ``make VARIANT=rect lef-compare``
     - the rectangular derivative's LEF against 3.0's committed one in pin
       names, order, direction and use, every pin on M7 or below;
       ``make VARIANT=rect lef-compare-fault`` must fail on copies with two
       pins swapped, a direction changed and a pin on M8, and pass one with
       ``cap_data[0]`` moved (CI)
     - ``views/ratid.lef``, ``build/ratid_rect/views/ratid.lef``
   * - ``make VARIANT=rect floorplan-check-rect-fault``
     - the floorplan check on a copy of the rectangle's placed layout with
       the die stretched and notched, a capture bank off its row, a bin
       memory turned, ``cap_data[0]`` on the left edge, ``res_valid`` on
       the top edge and a row in a bank's keep-out, which must fail naming
       each; and on the rectangle read as an L, which must stop at the
       missing notch (CI)
     - ``build/ratid_rect/placed.def``
   * - ``make xmem``
     - both capture buffers' unit tests and the workload on 3.0 and the
       wide derivative with memory models whose read data go unknown on an
       idle edge; ``make xmem-fault`` must fail on copies that use a memory
       output late (CI)
     - ``tests/xmem/``, ``tests/unit/``, the RTL

Each command runs on the wide-memory derivative when you add
``VARIANT=wide``: it then reads ``build/ratid_wide/``, writes to
``build/checks-wide/``, and holds the floorplan to the derivative's memory
list (``memories``: 4 ``fakeram_256x128`` and 10 ``fakeregfile_128x64``,
against 3.0's 8 ``fakeram_256x64`` and 10). ``make signoff`` runs the
views check, targets, scan shift, reset check, spares, floorplan check,
stale-value run and LEF comparison on the derivative, and the same with the
floor mutants and the proof on 3.0.

With ``VARIANT=rect`` each command reads ``build/ratid_rect/`` and writes to
``build/checks-rect/``. The floorplan, targets and views checks then hold
the rectangle: no notch, width twice the height within 1%, at most
25,466.0 um2 of die, the capture banks in one row against the top edge with
a block at each side, the bin memories in facing pairs along the bottom
edge, the capture pins and their clocks on the top edge, the result and
ring pins on the bottom edge and the resets and test pins on the left.
Each script takes the outline's shape from ``RATID_VARIANT``, so a
rectangle read as an L, or an L as the rectangle, fails. ``make signoff``
runs on the rectangle the checks of the wide derivative and the damaged
floorplan copy.

The targets are in ``scripts/checks.mk``, which the Makefile includes. The
simulator commands that they use are in ``tools/tools.mk``.

Layout targets
--------------

``scripts/check_targets.tcl`` reads the layout and starts one timing session
for each corner (SS, TT and FF, each with the LVT, RVT and SLVT libraries
and the macros' typical view). A session reads the SPEF of its corner when
``TARGETS_SPEF_DIR`` holds ``SS.spef``, ``TT.spef`` and ``FF.spef``. Without
it, parasitics are extracted from the routes, or estimated from placement on
an unrouted DEF. Clocks are propagated and the derates are set to 1, so that
the skew is that of the tree alone.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - target
     - limit
     - measured as
   * - SLVT share
     - 28%
     - cells whose master ends in ``_SL``, over all standard cells. Tap,
       fill and decap cells are left out.
   * - clock skew
     - 80 ps
     - spread of the latest arrival over every clock sink of each of
       ``core_clk``, ``cap_clk`` and ``ring_clk``, register clock pins and
       memory clock pins together, at each corner
   * - insertion delay
     - 350 ps
     - latest arrival at any clock sink of the domain, register or memory,
       from the clock port, for each domain and corner
   * - hold buffers
     - under 10%
     - area of the cells named ``holdN`` by hold repair, and of any prefix
       that a script in ``flow/`` gives with ``-buffer_name``, over the
       standard-cell area
   * - utilization
     - reported
     - standard cells, taps and macros over the L (core area less the
       notch), and the synthesized cell area over the same L

Each memory clock pin joins the domain whose clock reaches it (all 28 of
3.0 and of the rectangle, and the wide derivative's 24, are on
``core_clk``), and a memory clock pin that no domain or two domains reach
fails the check. The registers are counted apart from the memory clock
pins. The table also reports the
registers' own spread, the memory clock pins' range and their advance on
the registers' mean, since the memories are clocked early on purpose.
``make targets-fault`` runs the check on a copy of the parasitics in which
``scripts/damage_spef.py`` has set the resistor to one bin memory's write
clock pin to 300 kohm, and passes only if ``core_clk`` skew and insertion
then fail at SS, TT and FF. The write clock pins are the ten memory clock
pins that the timer does not count among the register clock pins; the
eight capture memories' and ten read clock pins it does. The table goes to ``build/ratid/targets/targets.txt``. You can
point the script at another layout with ``TARGETS_DEF`` and at another
output folder with ``TARGETS_OUT``.

Reference pins
--------------

``scripts/reference_pins.tcl`` starts one timing session for each mode and
corner (func and shift at SS, TT and FF) on the routed DEF and the flow's
SPEF, with the mode's SDC and the constraints' derates, and takes each
register clock pin's early and late arrival. Clock gates, lockup latches
and the memories are left out; spare flops count in each clock's means but
are never chosen. ``make reference-pins`` writes the block's reference file
with, for each clock, the pin whose largest distance of its early arrival
from the mean early arrival, or of its late arrival from the mean late
arrival, over the three corners is least. Both count, because hold timing
takes a budget from the pin's early arrival and setup from its late one,
and a pin deep behind a clock gate has them further apart than the mean.
``make reference-check`` reads the committed file and fails when a pin is
missing or when its early or late arrival lies more than 1 ps from its
clock's mean at any corner.
Sign-off's ``sdc`` check, which judges the budgets against its own mean at
SS, passed a reference pin 1.5 ps from the mean and failed one 3.6 ps from
it (``runs/constraints-01.rst``).

Spares taken by a fix
---------------------

``scripts/spare_map.tcl`` also takes a fix's list of used spares
(``SPARE_USED``). Those must have every input off the cluster's tie and
driven, and a loaded output (``spare-used``), and every other spare is held
to the plan as before. Release 2.0.1 ran it as ``make eco-spares`` from
commit 37d3a16, whose ``eco/`` holds that fix.

Scan shift simulation
---------------------

``tests/scan/trace_chains.py`` follows each chain from ``scan_in[i]``
through SI and QN pins, lockup latches, buffers and inverters to
``scan_out[i]``. It fails on a broken chain, on a flop reached twice, and on
a scan flop that no chain holds. Its description (length, lockup latches,
inverters and polarity of each chain) is written to ``chains.txt`` beside
the log.

The testbench ``tests/scan/scan_shift_tb.v`` holds ``scan_mode`` and
``scan_en`` high and runs every clock, with random functional inputs. It
shifts twice the longest chain's length into every ``scan_in`` and checks
each ``scan_out`` against the same bits, delayed by that chain's length and
inverted where the chain inverts. A lockup latch adds no cycle.

The kit's cell models have no delays, so a flop on a deeper clock branch
would take its neighbour's new value at the same edge.
``tests/scan/cell_models.py`` therefore writes a run-time copy of the models
for all three flavours with 50 ps from clock to output on every flop. The
memories use the project's models from ``rtl/macros/``.

``make scan-sim`` reads ``6_final.v``. To check a netlist of your own, give
``SCAN_NETLIST=PATH``.

Four-state reset check
----------------------

``tests/xcheck/xcheck_tb.sv`` starts the RTL with every register unknown and
every input unknown, except ``scan_mode`` and ``scan_en``, which stay low.
It asserts all three resets together for their minimum lengths (8
``cap_clk`` cycles for ``core_rst_n`` and ``cap_rst_n``, 4 ``ring_clk``
cycles for ``ring_rst_n``) and then offers capture 0 of ``tests/cases`` at
full rate, with random ``res_ready`` and random ring traffic.

Each output is checked once a cycle from the second rising edge of its clock
after the reset pins fall. At the first edge the synchronizer's retiming
register sets the synchronized reset, and at the second the port registers
take it, which is the edge from which ``cap_ready`` is low. From then on
``cap_ready``, ``res_valid``, ``ring_dout`` and ``scan_out`` must never be
unknown, ``cap_ready`` and ``res_valid`` must stay low while the resets
are asserted, and ``res_data`` must be known while ``res_valid`` is high.
The run passes once the record of the capture has been taken.

To run it on another copy of the RTL, give ``XCHECK_RTL`` the list of its
files, and ``XCHECK_SEED`` for another seed.

Hand-off views
--------------

``scripts/check_views.tcl`` holds the views that ``make views`` wrote into
``$(BUILD)/views`` to the routed design in the same build::

    make views
    make views-check

To check another build, give both targets its ``BUILD``.

The check writes its tables, the session logs and ``mismatches.txt`` to
``build/checks/views`` (``VIEWS_CHECK_OUT``). It fails on a missing or
empty view, on a line of the LEF or of a Liberty view that it cannot read,
and on a timing session that does not finish.

The LEF is read as text and compared with the routed DEF and with the
outline that ``flow/outline.tcl`` reads from it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - rule
   * - size
     - ``SIZE`` equals the die, and ``FOREIGN`` and ``ORIGIN`` are at 0 0
   * - signal pins
     - the same names as the DEF's signal ports, none missing or extra,
       each with the DEF's direction and layers, on the same edge (left,
       right, bottom, top, or the notch's left or bottom edge), with its
       centre within 0.05 um of the DEF pin's
   * - supply pins
     - ``VDD`` is ``USE POWER`` and ``VSS`` is ``USE GROUND``, both on M8
       alone
   * - notch
     - no pin shape and no obstruction on any layer reaches into the notch
   * - parent's layers
     - no obstruction on M8 or above, where the parent routes over the
       whole block and only the supply pins stand

For the Liberty views the check starts one session for each mode and
corner, with that corner's Liberty, the routed DEF and SPEF, and the mode's
SDC read with ``timing_view`` set, as ``flow/views.tcl`` does. In shift
mode both hold the clock gates open (``flow/open_gates.tcl``). The six
sessions run side by side, and the whole check takes about 10 minutes.

Each session finds, for every input port and clock edge, the largest setup
and the largest hold constraint over the registers that the port reaches.
A setup constraint is the data delay plus the library setup time less the
capture clock's latency, and a hold constraint is the latency plus the hold
time less the data delay. Clock uncertainty is left out, as in a view. For
every output it finds the latest and the earliest arrival after the
launching clock edge. The view's table is read at the session's own
conditions, which are ideal transitions at the ports and the SDC's port
loads. An output table is read at the whole load on the output, as a
parent's timer sums it: the view's capacitance of that pin (the wire and
pins inside the block) plus the SDC's load. Values must agree within 3 ps
or 1%, whichever is larger, and every arc must be present on both sides.

The late arrival is compared with the clock-to-output of
``ratid_<mode>_<corner>.lib``, the earliest with that of
``ratid_<mode>_<corner>_early.lib``. Setup and hold are compared in both
files, since each carries them.

Note that the block is timed with the derates set to 1. A view carries no
on-chip variation, so the parent derates the block's arcs as it does any
cell's (``set_timing_derate -cell_delay`` and ``-cell_check`` on the
model).

Each corner's view must be its own: on every output the FF view's late
clock-to-output must be at most 90% of the SS view's.

The shipped constraints are read as a parent reads them. For each grade
file among the views' SDC files, one session copies the shipped SDC files
into an empty folder, works there, reads the shipped netlist at SS and
reads the grade file, with ``source`` allowed only on files of that folder.
A second session reads the committed file from the project's root, as
sign-off does. Each writes the constraints back with ``write_sdc``, and the
two must be equal line for line, comments aside. Every
``set_input_delay`` and ``set_output_delay`` read alone must carry a
``-reference_pin``, through which its budget counts from the mean clock
arrival. A grade file that reads a file by a path outside its folder, or
a procedure that only the sign-off command provides, fails there.

Release 1.0's check read the output tables at the SDC's load alone and
had no early view to compare with. It failed there on 717 clock-to-output
arcs (``runs/views-01.rst`` gives the cause and the figures).

To see the check fail, run ``make views-check-fault`` with the same
``BUILD``. ``scripts/damage_views.tcl`` copies the views into
``build/checks/views-fault``, moves one LEF pin, raises one setup table and
one early clock-to-output table, points the functional grade file's
read of its mode file at ``constraints/``, and the target passes only if
the check then fails and names all four faults.

Seen to fail
------------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - check
     - bad input
     - result
   * - targets
     - the placed DEF with every second RVT cell changed to SLVT
     - SLVT share 40.9%, FAIL
   * - targets, memory clock pins
     - 3.0's 3.2 layout with parasitics in which one bin memory's write
       clock pin is reached through 300 kohm (``make targets-fault``,
       ``runs/clock-02.rst``)
     - ``core_clk`` skew 5,219.8 ps and insertion 5,498.3 ps at SS, and
       both at TT and FF, FAIL; the 3.2 script passed the same copy
   * - views check, hand-off constraints
     - 3.0's views built from the 3.2 release code, whose grade files
       source their mode files by a path from the project's root
       (``runs/constraints-01.rst``)
     - each of the four grade files ``FAIL read_sdc stopped``; ``views: FAIL 4
       problems (4 in the hand-off constraints)``
   * - targets, rectangle's outline
     - the rectangle's routed DEF of the 3.2 release run with its die
       widened to 240.0 um, and the same DEF with a placement blockage
       over its upper right corner (``RATID_VARIANT=rect``, ``TARGETS_DEF``
       on each copy, run once outside make)
     - ``die area 27021.6 um2 FAIL`` and ``die aspect 2.1316:1 FAIL``,
       exit 1; ``targets: FAIL notch blockage at the upper right corner of
       the rectangle``, exit 1
   * - floorplan and spares
     - the placed DEF with clusters scorer30n2 and ringn1 removed and one
       spare input left open (``make floorplan-check-fault``)
     - ``spare-clusters``, ``spare-regions``, ``spare-inputs`` and
       ``spare-fields FAILED: thr15 pairs 3 of 8 bits with a NAND2x1``,
       FAIL
   * - spare fields
     - the routed 2.0.1 DEF with the fix's four spares listed as used
     - ``spare-fields FAILED: thr15 pairs 4 of 8 bits with a NAND2x1``
       and nine more field and gate pairs, FAIL
   * - memories (floorplan check)
     - the derivative's placed DEF with 3.0's memory list
     - ``memories FAILED: 0 fakeram_256x64, 8 expected, fakeram_256x128 is
       placed but not listed``, FAIL
   * - LEF comparison
     - 3.0's LEF with ``cap_data[0]`` moved by 0.432 um
       (``make VARIANT=wide lef-compare-fault``)
     - ``pin cap_data[0]: shapes or direction differ``, FAIL
   * - slew check of the ECO
     - 3.0's release layout with the report capped at one row
     - ``the report is full at 1 rows and its last row (13.5 ps) is inside
       the 15 ps margin``, FAIL
   * - congestion and drop maps
     - a report with an unread line, a voltage file with a row that is no
       number
     - ``FAIL unread line``, ``FAIL unread row``, exit 1
   * - capture-buffer unit test
     - a copy whose clash test leaves out the s2 read
       (``make unit-fault``)
     - ``unit: FAIL cycle 1348 stream pop word 0 expected 0 got 1``
   * - power breakdown
     - 2.0.1's ``power/instances.tsv`` with one column cut from one line
     - ``power-breakdown: FAIL unparsed line``, exit 1
   * - chain trace
     - the placed netlist with the SI pin of chain 5's last flop tied low
     - chain 5 broken after 327 flops
   * - scan shift
     - the placed netlist with the SE pin of chain 5's last flop tied low
     - 321 of 658 bits wrong on chain 5
   * - xcheck
     - a copy of the RTL whose result queue ``head_valid`` has no reset
     - ``res_valid`` unknown in every checked cycle
   * - views
     - a copy of the views with ``res_valid`` moved from the bottom edge on
       M5 to the left edge on M4, the func SS setup of ``cap_data[127]``
       and the func SS early clock-to-output of ``res_valid`` raised by
       20 ps (``make views-check-fault``)
     - ``res_valid`` named for its layer, its edge and its distance (197.149
       um), and the setup off by +20.0 ps on the final views, FAIL
   * - spares with a fix's list
     - the 2.0.1 DEF with one more spare of ringn3 wired to a QN net and a
       listed spare put back on its tie (``make eco-spares-fault`` at
       commit 37d3a16)
     - ``spare-inputs`` names the extra spare and ``spare-used`` the
       listed one, FAIL
   * - ECO routing check
     - the routed 2.0 layout with a spare input moved onto a routed net and
       a gate shifted off its wires by one site (``make eco-check-fault``
       at commit 37d3a16)
     - 17 rule violations and 12 wiring faults, FAIL
   * - WCDMA rates
     - ``model/evaluate_wcdma.py`` with its list of known misses emptied
     - ``classes worse at 2.0.1 and not listed: wcdma_plus_lte``, exit 1

Before the clock tree is built, the skew and insertion rows fail by design,
because the clock nets are still unbuffered.
