Third whole sign-off
====================

The first layout with the bin memories' M7 straps (``runs/ir-01.rst``) was
judged by a whole run (20 minutes with 8 cores) before its hold ECO had
seen the clock-gated registers. It failed on two counts:

.. code-block:: text

   FAIL  slack  41 of 42 items passed
         fail hold/shift/FF: -0.00569 ns (at least 0), cap_data[51] to
              u_capture.u_fifo.g_entry[0].data[51]$_DFF_P_/D; 7 of 13082 endpoints miss, by 0.01958 ns in all
   FAIL  ir     2 of 4 items passed
         fail pending/drop/VDD: nothing fails under the pending row ratid:ir:drop/VDD: remove the row
   SIGNOFF FAIL ratid (not signed off): 26 passed; failed: ir, slack

The drop passed on both rails (VDD 1.31%, VSS 1.57%), so the pending rows
went. The seven hold misses are the capture FIFO's registers, whose clock
passes a clock gate. The ECO's timing had left them untimed in shift mode,
because OpenSTA passes no rising edge through an ICG whose SE is held at 1
(``runs/eco-01.rst``). With the gates held open in the ECO's own sessions,
the stage found 18 pins under its 3 ps margin, put 20 delay cells on them
in three rounds and left the worst hold at +3.97 ps. ``signoff run --only
slack,electrical`` then passed all 42 slack items (setup +29.07 ps, hold
+3.97 ps) and all 13 electrical items.

Every other check of the whole run passed: lock, design, bench, coverage,
mutants, gatesim, size, equiv, rtl, structure, crossings, placement,
macros, grid, routing, power, drc, lvs, corners, parasitics, clocks,
electrical, sdc, constrained, exceptions and goals.

Hold buffers on this layout came to 1,026 from the clock-tree repair and
1,139 from the repair after global routing, 168.1 um2 or 3.00% of the
5,605.8 um2 of standard cells (``make targets`` before the ECO).
