Sixth whole sign-off: release 1.0.1
===================================

The layout with port buffers, the memory grids' halo at 0.54 um and the
port buffers kept went to GDS in 18 minutes 53 seconds. Its ECO mended 21
pins with 21 delay cells in three rounds, and ended at worst setup
+20.2 ps and worst hold +3.1 ps. The whole run with ``--record`` (21
minutes with 8 cores) passed every check and wrote ``runs/signoff.csv``::

  PASS  rebuilt      13 of 13 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS ratid: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Worst slack in ps
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - +20.2
     - +33.3
   * - func
     - TT
     - +230.1
     - +22.5
   * - func
     - FF
     - +281.7
     - +13.9
   * - shift
     - SS
     - +4,296
     - +10.4
   * - shift
     - TT
     - +4,431
     - +6.2
   * - shift
     - FF
     - +4,508
     - +3.1

The worst setup path runs inside the 30 kHz scorer
(``u_prefix.u_scorer30.narrow_imag[10]`` to ``imag_hl[15]``, func SS). The
worst hold path runs from ``cap_data[57]`` into the capture FIFO (shift FF).
The worst output paths are ``res_data[60]`` for setup (+139.8 ps, func SS)
and ``res_data[12]`` for hold (+61.4 ps, shift FF).

Drop: VDD 1.07% (7.47 mV at the third 15 kHz register file of set 0),
VSS 1.52% (10.6 mV at the leftmost register file). Power on the workload
at TT: 106.9 mW, 94.1 mW of it in the memories (estimate, typical-only
memory views).

The own checks on the same layout (``make targets scan-sim xcheck``,
``make views-check``, ``make views-check-fault``)::

  targets: PASS SLVT 11.8%, hold buffers 2.92%, every skew and insertion within limits
  scan-sim: PASS 16 chains, 730 bits each
  xcheck: PASS 3221 core cycles checked, 1 record, 512 beats accepted
  views: PASS LEF with 273 signal pins, 12 Liberty views within 3 ps or 1%, FF clock-to-output at most 61% of SS

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - skew at SS (core, cap, ring)
     - 31.1, 32.0, 24.9 ps
   * - insertion at SS (core, cap, ring)
     - 210.3, 231.6, 211.3 ps
   * - hold buffers
     - 2,089 cells, 162.6 um2, 2.92% (941 clock tree, 1,127 routing, 21 ECO)
   * - standard cells
     - 37,644, 5,564.7 um2
   * - utilization over the L
     - 56.8% (52.6% at the start)
   * - largest output pin capacitance in the views
     - 1.29 fF (``res_data[0]``), against 41.5 fF (``scan_out[2]``) in 1.0

In every mode and corner, the view check's largest differences between
model and block were 0.0 ps for setup and hold, -1.0 ps for late
clock-to-output and -0.1 ps for early clock-to-output. By output group
the late differences were ``res_data`` -1.0, ``scan_out`` -1.0,
``res_valid`` -0.5, ``ring_dout`` -0.4 and ``cap_ready`` -0.2, and every
early one was within 0.1 ps, at SS, TT and FF in both modes.

The layout was then built again from commit d2b6a3c, which connects the
port buffers' supplies when they are created and mends the floorplan
check. The rebuilt netlist and SPEF are byte for byte those above, the GDS
differs only in its time stamps, and ``make views`` wrote the committed
views byte for byte.

``signoff run signoff/ratid.toml --release`` on the working tree of
commit c84e508 (whose layout scripts, constraints and RTL are those of
d2b6a3c) on that rebuilt layout, 19 minutes with 8 cores::

  PASS  rebuilt      13 of 13 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS ratid: 30 passed; not applicable: frozen, antenna, levels, faults

CI (``.ci/run``) on a clean clone of c84e508 passed 7 of 7 steps in
7 minutes 43 seconds.
