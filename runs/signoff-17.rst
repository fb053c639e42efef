First release run of 3.0: sign-off passes, the spare check fails
================================================================

``make signoff`` ran on a clean clone of commit 835d2a5 with ``build``
empty (a link to an empty folder), from 15:26 to 16:50 UTC: 84 minutes. It
built 3.0 from synthesis to GDS and the views, and the built LEF and all
twelve Liberty views were byte-equal to the committed ones (the views of
commit 8d8e58a's build, 2a2f7d9). Then the four sign-off runs:

.. code-block:: text

   signoff: ratid --record
   SIGNOFF PASS ratid: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff: ratid --release
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ratid: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff: ratid_1228 --record
   SIGNOFF PASS ratid_1228: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff: ratid_1228 --release
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ratid_1228: 30 passed; not applicable: frozen, antenna, levels, faults

.. code-block:: text

   ratid (1,105.92 MHz)
   figures: bench_latency_cycles=1080 synth_cells=32382 cell_area_um2=5865.9 wire_length_um=3.2258e+05
     power_mw=103.68 period_ns=0.9042 setup_slack_ns=0.069727 hold_slack_ns=0.001782
     standard_cell_power_mw=9.574
   ratid_1228 (1,228.8 MHz)
   figures: bench_latency_cycles=1080 cell_area_um2=5865.9 power_mw=114.85 period_ns=0.8138
     setup_slack_ns=0.010077 hold_slack_ns=0.001782 candidates_per_second_at_grade=6e+05
     standard_cell_power_mw=10.625
   drop/VDD 1.6754 % at 1,105.92 MHz, 1.8596 % at 1,228.8 MHz (memory_clock_5, 108.918, 95.31)
   drop/VSS 1.4954 % and 1.6573 % (a bin memory, 6.34, 18.72)

The floor mutants passed beside the first run (29 of 31 caught, the two
argued survivors), and then the own checks:

.. code-block:: text

   views: PASS LEF with 273 signal pins, 12 Liberty views within 3 ps or 1%, FF clock-to-output at most 59% of SS
   targets: PASS SLVT 8.0%, hold buffers 1.86%, every skew and insertion within limits     (1,105.92 MHz)
   targets: PASS SLVT 8.0%, hold buffers 1.86%, every skew and insertion within limits     (1,228.8 MHz)
   scan-sim: PASS 16 chains, 802 bits each
   xcheck: PASS 3223 core cycles checked, 1 record, 512 beats accepted
   spares: spare-spread FAILED: spare_fill06_SDFHx1_0 12.3 um from its centre
   spares: FAILED 1: spare-spread
   signoff: exit 1

``make`` stopped at the failing target, so ``floorplan-check``, ``stale``
and ``proof`` did not run in this chain. The release run is therefore not
passed, and the run's ``runs/signoff.csv`` rows were not committed.

Sign-off's mutant draw: at 1,105.92 MHz 28 of 30 caught, with survivors 7,
16, 90, 94, 96, 99, 100 and 105; at 1,228.8 MHz 27 of 30, with mutant 0
(``square_q[42]`` stuck at 0) surviving too. At 1,105.92 MHz the
``stalls`` run with seed 2 catches mutant 0.

Cause of the spare failure
--------------------------

The spare flops were left free of ``dont_touch`` so that the tree builder
could buffer their clock nets. The repair after the clock tree then sized
two of them, ``spare_fill06_SDFHx1_0`` and ``spare_fill15_SDFHx1_0``, from
``SDFHx1`` (L) to ``SDFHx2`` (R), for the scan link of about 50 um between
the fill clusters fill06 (x = 77 um) and fill15 (x = 27 um) along the top
row. Reading the stage databases of the build gives:

.. code-block:: text

   3_place:  spare_fill06_SDFHx1_0 SDFHx1_ASAP7_75t_L (77.112, 142.020)   spare_fill15_SDFHx1_0 SDFHx1_ASAP7_75t_L (26.892, 142.020)
   4_cts:    spare_fill06_SDFHx1_0 SDFHx2_ASAP7_75t_R (90.396, 142.020)   spare_fill15_SDFHx1_0 SDFHx2_ASAP7_75t_R (29.646, 141.480)

Legalizing the wider cell moved fill06's flop 13.3 um to the right, 12.3 um
from its cluster's centre, against the plan's spread of 8 um
(``flow/spare_plan.tcl``).

A first fix held every spare flop with ``dont_touch`` once the tree was
built, before the repair (``flow/cts_post.tcl``). Its trial build (``make
views`` on a clean clone) passed ``spare-spread`` (6.4 um at most) but
failed ``spare-outputs``: the repair had put an inverter pair on the same
link instead (``spare_fill15_SDFHx1_0 drives rebuffer4134/A``), and a spare
flop must drive scan inputs alone. The fix that stands holds each spare
flop's scan link, the net from its QN, with ``dont_touch`` as well. The
links are timed only in shift, at 10 ns. It changes the layout, so its
views are built and committed and the release run is made again
(runs/signoff-18.rst).
