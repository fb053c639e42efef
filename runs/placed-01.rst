First placement of the full RTL
===============================

The RTL was synthesized with all three Vt flavours at SS and taken through
floorplan, scan swap, macro placement, taps, power grid, global placement and
scan stitching. Synthesis gave 32,071 cells (5,676 registers) in 4,602 um2,
with 13.7% SLVT, 19.9% LVT and 66.4% RVT cells.

The outline script sized the L from that area and the 8,427 um2 of macros at
53.0% utilization:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die (bounding rectangle)
     - 215.460 x 143.640 um
   * - notch
     - 86.184 x 64.800 um, from (129.276, 78.840)
   * - core L
     - 24,593 um2
   * - utilization at the start, as placed
     - 53.8%, 56.0% (scan flops, port buffers, taps)
   * - scan
     - 5,662 scan flops in 16 chains of 353 or 354, 5 lockup latches

The die is smaller than the plan's estimate of 235 by 157 um, because the RTL
is not complete yet (32,000 of about 37,000 cells).

Scan links into the ring domain
-------------------------------

The first timing report had its worst path on a scan link::

  u_ring.ring_sr[120]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R) ... -710.47 (VIOLATED)

Chains run from core registers through a lockup latch into ring registers.
In functional mode that link is timed as a synchronous path from
``core_clk`` to ``ring_clk``, with the worst edge alignment of the two
periods and an unbuffered wire across the die. The link carries nothing in
functional mode, and ``ring_clk`` is asynchronous, so the paths from
``core_clk`` and ``cap_clk`` to ``ring_clk`` are now bounded by
``set_max_delay 904.2 -ignore_clock_latency`` with hold dropped, like the
crossing the other way.

The same run showed chain 1 ending on a ring register. The stitch took the
last element that was no synchronizer first stage from the core tail, and
when the tail had one element it moved a ring register to the end instead.
The stitch now searches every core register of the chain, and counts only
registers fed from an asynchronous tree as first stages (123, the toggle
synchronizer and the configuration copy).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - WNS (ps)
     - -710.5
     - -210.6
   * - TNS (ps)
     - -13,554
     - -11,420

Worst path after the fix
------------------------

::

  Startpoint: u_narrowband.u_tests.modulus_product[13]$_DFFE_PP_
  Endpoint: u_narrowband.u_tests.modulus_product[40]$_DFFE_PP_
                              1051.1   data arrival time
                             840.5   data required time
                            -210.6   slack (VIOLATED)

The path is 19 cells of a wide accumulation in the narrowband tests, inside
one cycle. Placement cannot recover 210 ps on it. It must be pipelined or
narrowed in the RTL, as the plan asks for any path more than 45 ps short at
placement.

What was checked and what was not
---------------------------------

``make floorplan-check`` passed in both modes, and ``make early`` ended
SIGNOFF PARTIAL with lock, placement (taps), constrained, exceptions and sdc
passing. The synthesized netlist was proved equal to the RTL. The
equivalence check was first seen to fail on a netlist older than the RTL
(632 registers without a partner), and passed once synthesis was rerun.

Not run: clock tree, routing, hold at FF, IR drop and any check after
global placement. Hold above is with ideal clocks and means little. The
global placement is not legal yet, so 86 cells still overlap macros and 50
cells were pulled out of the notch by script before legalization.
