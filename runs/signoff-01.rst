First whole sign-off
====================

``make signoff`` took the RTL through synthesis, layout and GDS and ran the
whole sign-off on it (23 minutes with 8 cores), then the project's own
checks. The verdict was FAIL, with 26 checks passed, three failed and five
not applicable::

  FAIL  slack        41 of 42 items passed, 295 s
          fail hold/shift/TT: -0.031294 ns (at least 0), res_ready to
          u_result_queue.head_record[22]$_DFFE_PP_/D; 229 of 13082 endpoints miss
  FAIL  ir           0 of 2 items passed, 938 s
          fail drop/VDD: 3.1167 % (at most 2), 21.8 mV at
          u_prefix.u_bin_memory.g_set[1].g_file30[0].u_bank.u_macro (148.036, 19.104)
          fail drop/VSS: 3.4457 % (at most 2), 24.1 mV at
          u_prefix.u_bin_memory.g_set[0].g_file15[0].u_bank.u_macro (6.34, 18.72)
          error run: runs/signoff.csv has no row for ratid

Everything else passed, among it equiv, rtl, gatesim, crossings, drc (no
marker beyond the stock ones), lvs, routing, electrical, clocks and power.
``make targets``, ``make scan-sim`` (16 chains of 364 or 365 flops, 730 bits
each, no mismatch) and ``make xcheck`` passed as well.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, func (ps)
     - +37.2
     - +234.5
     - +286.7
   * - hold slack, func (ps)
     - +40.0
     - +25.8
     - +15.6
   * - setup slack, shift (ps)
     - +806.6
     - +835.6
     - +851.8
   * - hold slack, shift (ps)
     - +28.0
     - -31.3
     - +3.2
   * - mean clock arrival ``core_clk`` / ``cap_clk`` / ``ring_clk`` (ps)
     - 267 / 283 / 249
     - 199 / 212 / 189
     - 162 / 172 / 156

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells placed, synthesized
     - 38,863, 32,136
   * - standard-cell area
     - 5,669 um2, 47.0% utilization with taps and memories
   * - clock skew, latency, slew (sign-off)
     - 48.5 ps, 298.7 ps, 27.4 ps
   * - SLVT share, hold-buffer share (``make targets``)
     - 11.8%, 4.58%
   * - power on the workload
     - 160.9 mW, of which the memories 147.9 mW
   * - wire length, vias
     - 395,050 um, 399,315

Shift hold at TT
----------------

The 229 misses were all from the functional inputs into core registers in
shift. Their budget counts from a reference pin, the register nearest the
mean arrival, and at TT that pin was a ring register that arrived 90 ps
before the core registers. The ring tree should have been delayed in shift
by five buffers on its scan mux input, but synthesis had mapped the mux to
an OA222 with ``scan_clk`` on two pins, and only one was delayed, so the
early edge still came through the other. ``flow/cts_post.tcl`` now delays
every mux pin that ``scan_clk`` reaches, and the flow repairs at TT too
(``CORNERS = slow typical fast``). The check that followed
(``build/ratid/signoff-02``) left one endpoint 3.0 ps short in shift at FF::

  fail hold/shift/FF: -0.003034 ns (at least 0), res_ready to
  u_result_queue.tail_record[31]$_DFFE_PP_/D; 1 of 13082 endpoints miss

``make eco`` mended it on the routed layout. Its own extraction read
-12.7 ps over 12 ends, and hold repair with a 2 ps margin put in 1,249
buffers, which touched 2,475 nets. Routing them again left no fault, and
the slack check then passed in both modes at every corner
(``build/ratid/signoff-03``). The first ECO attempt stopped at filler
placement (DPL-0050), because fill cells of one flavour do not fill rows of
another. It now places fillers of all three.

Drop at the bin memories
------------------------

The worst drop sat in the bin memories, whose 45 M4 supply stripes were
crossed only by the core's M5 straps, one or two per memory. Each memory
now has M5 straps of its own every 1.62 um, and the drop fell to 2.46% on
VDD and 2.95% on VSS, still over the 2% limit. The next step is more
metal between the memories and the M8 pins, which was not tried.

.. list-table::
   :header-rows: 1

   * - figure
     - whole run
     - after both fixes
   * - hold slack, shift TT (ps)
     - -31.3 (229 ends)
     - +31.2
   * - hold slack, shift FF (ps)
     - +3.2
     - +16.3, after ``make eco``
   * - setup slack, func SS (ps)
     - +37.2
     - +26.3
   * - hold-buffer share (``make targets``)
     - 4.58%
     - 5.42%
   * - drop VDD / VSS
     - 3.12% / 3.45%
     - 2.46% / 2.95%
   * - routing faults, LVS, electrical
     - 0, pass, pass
     - 0, pass, pass

Not rerun after the fixes: the logic proofs, the bench, gatesim, mutants,
crossings, power, drop and the decks on the layout after the ECO. Drop,
DRC and LVS were judged on the layout before it (``signoff-02``), the
slack, routing, electrical and placement checks after it. A second whole
run must confirm the rest. ``runs/signoff.csv`` was not recorded, since the run was not
clean.
