Second whole sign-off
=====================

The layout after the shift-hold fixes, the memory straps and ``make eco``
was judged by a whole run with ``--record`` (22 minutes with 8 cores). It
wrote ``runs/signoff.csv``. The verdict was SIGNOFF FAIL only because the
pending row for the record no longer had anything under it; with that row
removed, the drop is the one open item::

  FAIL  record  fail pending/*: nothing fails under the pending row ratid:record
  SIGNOFF FAIL ratid (not signed off): 27 passed; failed: record; open: ir

  fail drop/VDD: 2.4647 % (at most 2), 17.3 mV at
       u_prefix.u_bin_memory.g_set[0].g_file15[1].u_bank.u_macro
  fail drop/VSS: 2.9513 % (at most 2), 20.7 mV at
       u_prefix.u_bin_memory.g_set[0].g_file15[0].u_bank.u_macro

Every other check passed: slack (42 of 42 items, both modes, SS, TT and
FF), equiv, rtl, gatesim, bench, coverage, mutants, crossings, drc, lvs,
routing, electrical, clocks, sdc, constrained, exceptions, power and goals.

.. list-table::
   :header-rows: 1

   * - figure
     - first whole run
     - second whole run
   * - setup slack, worst (ps)
     - +37.2
     - +26.3
   * - hold slack, worst (ps)
     - -31.3 (shift, TT)
     - +16.3
   * - drop VDD / VSS
     - 3.12% / 3.45%
     - 2.46% / 2.95%
   * - power on the workload (mW)
     - 160.9
     - 160.7
   * - standard-cell area (um2)
     - 5,669.5
     - 5,702.6

The memory power in these figures rests on the typical-only memory views
plus the locked 4 and 3 mW per memory, so it and the drop are estimates.
The project's own checks (``make targets``, ``make scan-sim``, ``make
xcheck``) were run again on this layout after the run and passed: 16 chains of 365 flops with no mismatch, the reset check over 3,221 core cycles, SLVT 11.4%, hold buffers 5.42% (4,252 cells), skew and insertion within the limits.
