Fourth whole sign-off
=====================

The layout with the bin memories' M7 straps, the ECO stage that times the
clock-gated registers, and the OpenSTA timing views was judged by a whole
run with ``--record`` (24 minutes with 8 cores) on the build of commit
f3587f9, whose layout scripts, constraints and RTL are those of the
release commit. It passed every check and wrote ``runs/signoff.csv``::

  PASS  slack        42 of 42 items passed
  PASS  ir           2 of 2 items passed
  PASS  rebuilt      7 of 7 items passed
  PASS  goals        3 of 3 items passed
  SIGNOFF PASS ratid: 29 passed; not applicable: frozen, antenna, levels, faults, record

The other checks that passed: lock, design, bench, coverage, mutants,
gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
routing, power, drc, lvs, corners, parasitics, clocks, electrical, sdc,
constrained and exceptions. ``signoff/pending`` is empty.

A second run on the same layout with ``--release``, from the working tree
of commit ab106fc (30 minutes with 6 cores), compared the figures with
that record and passed every release bar::

  PASS  record       17 of 17 items passed
  SIGNOFF PASS ratid: 30 passed; not applicable: frozen, antenna, levels, faults

A whole ``make signoff`` from a clean checkout of ab106fc then rebuilt
everything from synthesis (48 minutes). Its routed DEF before the ECO was
byte for byte the one judged above, its ECO took the same three rounds,
and its sign-off compared the figures with the record and passed, as did
the own checks::

  PASS  record       17 of 17 items passed
  SIGNOFF PASS ratid: 29 passed; not applicable: lock, frozen, antenna, levels, faults
  targets: PASS SLVT 17.8%, hold buffers 3.02%, every skew and insertion within limits
  scan-sim: PASS 16 chains, 730 bits each
  xcheck: PASS 3221 core cycles checked, 1 record, 512 beats accepted

The lock check had nothing to compare there, because the checkout stands
alone.

Slack by mode and corner
------------------------

.. list-table:: Worst slack in ps
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - +29.1
     - +26.1
   * - func
     - TT
     - +249.9
     - +18.8
   * - func
     - FF
     - +300.2
     - +11.1
   * - shift
     - SS
     - +4,312
     - +23.8
   * - shift
     - TT
     - +4,439
     - +13.2
   * - shift
     - FF
     - +4,513
     - +4.0

The worst setup and hold paths::

  Startpoint: u_prefix.u_correlator30.real_a[36]$_DFF_P_ (core_clk)
  Endpoint: u_prefix.u_correlator30.four_real[17]$_DFF_P_ (core_clk)
                                        1.1239   data required time
                                       -1.0948   data arrival time
                                        0.0291   slack (MET)

  Startpoint: cap_data[87] (input port clocked by scan_clk)
  Endpoint: u_capture.u_fifo.g_entry[0].data[87]$_DFF_P_ (scan_clk)
                                        0.2379   data required time
                                       -0.2419   data arrival time
                                        0.0040   slack (MET)

Setup by path group
-------------------

Worst setup slack at SS in functional mode, from sign-off's endpoint table
(``timing/func/SS/sta.tsv``):

.. list-table::
   :header-rows: 1

   * - group
     - worst slack (ps)
     - ends within 50 ps
     - rests on the memory views
   * - 30 kHz correlator sums
     - +29.1
     - 2
     - no
   * - decimator (``part[].pending1``)
     - +29.5
     - 21
     - no
   * - 15 kHz scorer sums
     - +41.4
     - 3
     - no
   * - 15 kHz correlator energy
     - +42.7
     - 1
     - no
   * - 30 kHz scorer sums
     - +45.4
     - 2
     - no
   * - scorer threshold products (``scaled_high``, ``scaled_low``)
     - +66.6
     - 0
     - no
   * - line detector
     - +55.2
     - 0
     - no
   * - bin memory inputs (``wdata_in``)
     - +74.8
     - 0
     - yes: the memory's setup time is from its typical view
   * - capture memory inputs (``wd_in``)
     - +118.9
     - 0
     - yes
   * - result port input (``res_ready``)
     - +151.8
     - 0
     - no
   * - outputs (``res_data`` output setup)
     - +150.0
     - 0
     - no

No endpoint's worst path starts at a memory's read data, so every memory
read path has more slack than its endpoint's figure in the table. Every
path through a memory carries the 10% derate that the constraints put on
the memories' typical-only views.

Own checks on this layout
-------------------------

``make targets scan-sim xcheck`` passed on the same build:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - SLVT share of standard cells
     - 17.8% (6,713 of 37,780)
     - at most 28%
   * - skew at SS (core, cap, ring)
     - 36.2, 11.9, 15.5 ps
     - at most 80 ps
   * - insertion at SS (core, cap, ring)
     - 221.9, 227.7, 206.8 ps
     - at most 350 ps
   * - hold buffers of the clock tree
     - 1,026 cells, 84.7 um2, 1.51%
     -
   * - hold buffers of the routing
     - 1,139 cells, 83.4 um2, 1.49%
     -
   * - delay cells of the ECO
     - 20 cells, 1.2 um2, 0.02%
     -
   * - hold buffers in all
     - 2,185 cells, 169.2 um2, 3.02% of 5,607.0 um2
     - under 10%
   * - utilization over the L, at the start
     - 52.6%
     -
   * - utilization over the L, routed
     - 57.0%
     -
   * - scan shift
     - 16 chains (13 of 365 flops, 3 of 364), 730 bits each, 0 mismatches
     -
   * - four-state reset check
     - 3,221 core cycles, 1 record, no unknown control output
     -

Other figures: 32,136 cells after synthesis, 37,780 placed standard cells,
wire length 392,934 um, 107.2 mW on the workload at TT (94.1 mW of it in
the memories), drop 1.31% on VDD and 1.57% on VSS. Power and drop rest on
the typical-only memory views and are estimates.

Not covered here
----------------

``make views-check`` on this layout's views passed the LEF and every
setup and hold arc of both modes at every corner, and failed on 717
clock-to-output arcs. OpenSTA's model writer gives each output one arc,
which lies below the block's own late clock-to-output by 3 to 15 ps on
``res_data`` and ``res_valid`` at SS, 15 to 18 ps on ``ring_dout`` and up
to 84 ps on ``scan_out``, whose long port wires the model leaves out. The
block's earliest clock-to-output lies up to 26 ps below that arc at SS and
13 ps at FF. These are listed in ``doc/integration.rst`` as margins the top
level must keep.
