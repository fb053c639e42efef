Constraints
===========

The timing constraints of ``ratid`` are written in picoseconds and
femtofarads, in standard SDC with Tcl, one set for each block and mode. A
block's grade file is the one to read; it sets the clock periods and reads
the others from its own folder, so the files read the same from any working
folder once they lie side by side, as they do in each block's views.

.. list-table::
   :header-rows: 1

   * - block
     - functional mode
     - scan shift mode
     - reference pins
   * - 3.0 at 1,105.92 MHz
     - ``ratid_func.sdc``
     - ``ratid_shift.sdc``
     - ``ratid_references.sdc``
   * - 3.0 at 1,228.8 MHz
     - ``ratid_func_1228.sdc``
     - ``ratid_shift_1228.sdc``
     - ``ratid_references.sdc``
   * - wide-memory derivative
     - ``ratid_wide_func.sdc``
     - ``ratid_wide_shift.sdc``
     - ``ratid_wide_references.sdc``
   * - rectangular derivative
     - ``ratid_rect_func.sdc``
     - ``ratid_rect_shift.sdc``
     - ``ratid_rect_references.sdc``

Every grade file reads its block's reference pins and then
``ratid_func_mode.sdc`` or ``ratid_shift_mode.sdc``, which hold the
constraints of the mode and read ``ratid_common.sdc`` for the port drivers
and loads, the on-chip variation and the reset exceptions. Synthesis and
the layout flow read the functional file of the block they build; sign-off
reads both modes.

Port budgets count from the mean clock arrival at the registers. Each
block's reference file names, for each clock, the register clock pin whose
early and late arrival lie nearest the registers' mean early and mean late
arrival at SS, TT and FF on the routed layout (hold counts a budget from
the pin's early arrival, setup from its late one), and
every ``set_input_delay`` and ``set_output_delay`` times its budget from
that pin with ``-reference_pin``. Sign-off reads the files as they are, and
so does a parent. A reader that sets ``::ratid_edge_budgets`` gets every
budget from the clock edge instead: synthesis and the layout flow before
the clock trees, whose clocks are ideal. After the trees the flow chooses
its own reference pins by the same rule at SS on the tree that it has (the
ECO sessions in their own corner), and reads the constraints from
a copy of this folder whose reference file names them
(``flow/flow_references.tcl``). A layout thus never depends on the
committed pins, and ``scripts/reference_pins.tcl`` writes a block's
reference file from its routed layout afterwards (``make reference-pins``).
``make reference-check`` holds each committed pin's early and late arrival
within 1 ps of the means at every corner (:doc:`checks`).

Functional mode
---------------

``scan_mode``, ``scan_en`` and ``scan_clk`` are held low by case analysis.

.. list-table::
   :header-rows: 1

   * - clock
     - period (ps)
     - setup uncertainty (ps)
     - hold uncertainty (ps)
   * - ``core_clk``
     - 904.2
     - 25
     - 8
   * - ``cap_clk``
     - 3,616.8
     - 101.3
     - 8
   * - ``ring_clk``
     - 20,000
     - 560
     - 8

``core_clk`` and ``cap_clk`` come from separate pins with aligned edges, and
every path between them is timed as a single-cycle path, with no exception.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay max / min (ps)
     - output delay max / min (ps)
   * - ``cap_data``, ``cap_header``, ``cap_valid``
     - ``cap_clk``
     - 1,630 / 60
     -
   * - ``cap_ready``
     - ``cap_clk``
     -
     - 1,450 / 0
   * - ``res_data``, ``res_valid``
     - ``core_clk``
     -
     - 450 / 0
   * - ``res_ready``
     - ``core_clk``
     - 400 / 20
     -
   * - ``ring_din``, ``ring_shift``, ``ring_update``
     - ``ring_clk``
     - 8,000 / 0
     -
   * - ``ring_dout``
     - ``ring_clk``
     -
     - 8,000 / 0
   * - ``scan_in``
     - ``core_clk``
     - 180 / 0
     -
   * - ``scan_out``
     - ``core_clk``
     -
     - 180 / 0

The scan ports have no function in this mode, but their paths exist and
must be constrained. Every scan chain starts and ends on a ``core_clk``
register (the stitch script sees to that), so the scan ports get 20% of the
``core_clk`` period.

Scan shift mode
---------------

``scan_mode`` and ``scan_en`` are held high, and the functional clock pins
are held low because the clock muxes deselect them. ``scan_clk`` then clocks
every register.

.. list-table::
   :header-rows: 1

   * - clock
     - period (ps)
     - setup uncertainty (ps)
     - hold uncertainty (ps)
   * - ``scan_clk``
     - 10,000
     - 280
     - 8

Every data port, ``scan_in`` and ``scan_out`` included, has a budget of
2,000 ps (20% of the period) for maximum delay and 0 ps for minimum delay,
against ``scan_clk``. The tester holds the functional inputs steady during
shift, so the budget is generous on purpose.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - paths
     - exception
     - reason
   * - from ``core_rst_n``, ``cap_rst_n``, ``ring_rst_n``
     - ``set_max_delay 904.2 -ignore_clock_latency``, false path for hold
     - The resets are asserted without a clock and released through
       two-stage synchronizers, so only the wire to the first stages is
       bounded.
   * - ``ring_clk`` to ``core_clk``
     - ``set_max_delay 904.2 -ignore_clock_latency``, false path for hold
     - The toggle synchronizer and the 125-bit configuration copy that it
       qualifies are the only functional paths. The copy is taken three
       synchronizer stages after the toggle.
   * - ``core_clk`` and ``cap_clk`` to ``ring_clk``
     - ``set_max_delay 904.2 -ignore_clock_latency``, false path for hold
     - Only scan chain links cross into the ring domain, through lockup
       latches. They carry nothing in functional mode.

There are no clock groups and no full false paths. Every exception has its
reason in a comment above it.

Drivers and loads
-----------------

Every input has a driving cell and every output a load. A load is taken as
the wire to the first receiving buffer plus that buffer's input, at about
0.17 fF/um of wire (the platform's signal wire estimate) and 0.5 fF for a
BUFx2 or BUFx4 input.

.. list-table::
   :header-rows: 1

   * - ports
     - situation
     - driver
     - load (fF)
   * - capture port and its clocks
     - The digital front end sits in the notch next to the pins, and drives
       from strong buffers over about 20 um.
     - ``BUFx8_ASAP7_75t_R``
     - 4
   * - ``res_data``, ``res_valid``, ``res_ready``
     - The search controller is distant. Its first repeater is about 55 um
       from the pins.
     - ``BUFx4_ASAP7_75t_R``
     - 10
   * - ring, test and reset pins
     - Ordinary routed signals, about 30 um to the first buffer.
     - ``BUFx4_ASAP7_75t_R``
     - 6

``signoff/ratid.toml`` lists the same drivers and loads under its
``[[timing.port]]`` entries. If you change one here, change it there too.

The drivers are set only while the Tcl variable ``timing_view`` is unset or
0. The layout's timing views set it to 1, because the parent times its own
drivers, and a view written with them would count the clock port's driver
into every arc.

On-chip variation
-----------------

Cell and net delays are derated by 5% early and late. The two memories,
``fakeram_256x64`` and ``fakeregfile_128x64``, have typical views only, so
their cell delays are derated by 10%.

Checking the constraints
------------------------

``make early`` runs sign-off's early checks (constraints, exceptions and
taps, both modes) on the placed layout. ``make floorplan-check`` reads the
placed layout with each mode's file and fails on a name that matches
nothing or on an unconstrained endpoint. In shift mode it accepts the
endpoints behind clock gates, because OpenSTA passes no clock edge through
an ICG whose test enable is held at 1. Sign-off times those registers.
