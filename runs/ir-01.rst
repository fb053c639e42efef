Static drop at the bin memories
===============================

The second whole run (``runs/signoff-02.rst``) failed the drop at 2.46% on
VDD and 2.95% on VSS, with the memories judged at 147.9 mW. The locked
memory power then changed (``doc/layout.rst``): a capture bank is now
topped up to 4 mW and a register file is taken at its own view's 5.9 mW,
about 92 mW of memories in all.

Measured again
--------------

``signoff run --only ir,size,goals`` on the same layout (commit 92a6c4c) at
the new power read 1.67% (11.7 mV) on VDD and 2.00% (14.0 mV) on VSS, the
worst point of each in the bin-memory row. VSS still failed.

.. code-block:: text

   fail drop/VSS: 2.0034 % (at most 2), 14 mV at u_prefix.u_bin_memory.g_set[0].g_file15[0].u_bank.u_macro (6.34, 18.72)

Where the drop builds up
------------------------

The drop analysis of that run was repeated with one layer's resistance set
close to zero at a time, on the same currents and feed points. The fall of
the worst VSS drop gives each layer's share at the leftmost register file.

.. list-table::
   :header-rows: 1

   * - layer made ideal
     - worst VSS drop (mV)
     - share (mV)
   * - none
     - 14.0
     -
   * - M7
     - 8.2
     - 5.8
   * - M8
     - 10.3
     - 3.7
   * - M5
     - 10.9
     - 3.1
   * - M6
     - 10.9
     - 3.1
   * - V6
     - 13.0
     - 1.0
   * - M4 (the memory's own stripes)
     - 13.3
     - 0.7
   * - V4, V5, V7
     - 13.5 to 13.7
     - under 0.5 each
   * - M1 to M3, V1 to V3
     - 13.6 to 14.0
     - under 0.4 each

No single via stack dominates. M7 does: the current file shows the
leftmost register file's current leaving through the one core VSS strap on
M7 beside it (1.77 mA at x = 12.88 um, 1.09 mA through a single M6 to M7
via), then 4.6 mA along the M8 pin to the feed point at x = 16.2 um.

VSS is worse than VDD because of the feed columns. The parent's VSS straps
cross the M8 pins at x = 16.2 + 21.6 k um and its VDD straps at
x = 5.4 + 21.6 k um, so the leftmost register file (x = 2.16 to 10.52 um)
sits under a VDD feed and 6 to 14 um from the nearest VSS feed. Fed at the
VDD columns instead, VSS read 1.81% against VDD's 1.67%.

Fix
---

Trial grids were built on scratch copies of the routed database (signal
routing not checked there) and analysed the same way:

.. list-table::
   :header-rows: 1

   * - memory grid
     - VDD
     - VSS
   * - as routed
     - 1.67%
     - 2.00%
   * - three pairs of M7 straps (2.72 um pitch) on every memory
     - 1.12%
     - 1.55%
   * - and M6 straps at 2.7 um over the memories
     - 1.07%
     - 1.62%
   * - and the memories' M5 straps at 0.216 um
     - 1.07%
     - 1.53%
   * - three pairs of M7 straps (2.176 um pitch) on the register files only
     - 1.14%
     - 1.56%

The last one went into ``flow/pdn.tcl``: it keeps the straps inside the
memories' 1.2 um margins and leaves M6 and M5 to the signals. Its first
route left 704 cut-spacing faults on V6 over the capture banks, where the
memory grid repeated the core grid's M6 to M7 vias; joining M6 to M7 in the
memory grid only where the memory has M7 straps of its own cleared them
(0 faults after detailed routing).

Result
------

The whole run on the new layout (``runs/signoff-03.rst``) reads:

.. code-block:: text

   PASS  drop/VDD: 1.3143 % (at most 2), 9.2 mV at memory_clock_17 (167.022, 34.29)
   PASS  drop/VSS: 1.565 % (at most 2), 11 mV at u_prefix.u_bin_memory.g_set[0].g_file15[0].u_bank.u_macro (6.34, 18.72)

.. list-table::
   :header-rows: 1

   * - rail
     - before (layout 92a6c4c)
     - after
   * - VDD
     - 1.67%, 11.7 mV at ``g_file15[1]`` (31.07, 19.10)
     - 1.31%, 9.2 mV at ``memory_clock_17`` (167.02, 34.29)
   * - VSS
     - 2.00%, 14.0 mV at ``g_file15[0]`` (6.34, 18.72)
     - 1.57%, 11.0 mV at ``g_file15[0]`` (6.34, 18.72)

Both rails are under the 1.8% aimed at to leave room for the typical-only
memory views, so these figures are estimates. The worst VSS point is still
the leftmost register file, for the feed-column reason above.
