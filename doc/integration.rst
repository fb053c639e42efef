Integration notes
=================

``ratid`` is delivered as a hardened block for the modem's top level. You
place it with its L-shaped outline so that the digital front end fills the
upper-right notch, next to the capture port and the clock pins on the notch's
inner edges.

Views
-----

``make views`` builds the hand-off views into ``build/views/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``ratid.gds``
   * - abstract
     - ``ratid.lef``, with the L outline as an obstruction-free notch
   * - timing model
     - ``ratid_func_<corner>.lib`` and ``ratid_shift_<corner>.lib``, one
       for each mode and corner (SS, TT, FF), each written in a session
       with one corner loaded
   * - netlist
     - ``ratid.v`` (final, with scan)
   * - parasitics
     - ``ratid_<corner>.spef``
   * - constraints
     - ``ratid_func.sdc`` and ``ratid_shift.sdc``

Clocks
------

``core_clk`` and ``cap_clk`` must come from one clock generator with their
rising edges aligned at the block's pins. Every path between them is timed as
a single-cycle path, so the parent must balance the two pins to within the
block's skew budget. ``ring_clk`` is asynchronous to both. ``scan_clk`` is used
only in shift mode.

The port budgets of the specification count from the mean clock arrival at
the block's registers, not from the clock pin. The parent must therefore
build its clock to the search controller and to the front end with the
block's insertion delay (reported per run in ``runs/``) as the latency of the
block's clock pins.

Resets
------

The three resets may be asserted at any time, independently and without a
clock edge, and must last at least their minimum lengths (see
:doc:`interface`). ``cap_rst_n`` must also reset the capture source, since
the engine restarts its beat count with it. ``core_rst_n`` alone does not
disturb the source: the engine drops the rest of the interrupted capture.

Power
-----

The supply pins ``VDD`` and ``VSS`` are straps on M8 over the whole L. The
parent connects them from M9. The block's signals use M1 to M7 only, and the
notch holds no metal of the block. The static drop limit of 2% per rail is the
whole budget of this level. The parent's own drop adds to the block's, so the
parent must keep its share separately.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]`` in shift mode
(``scan_mode`` and ``scan_en`` high, ``scan_clk`` running). Their lengths and
order are written by the layout flow to ``build/views/ratid_scan_chains.txt``.
