Release run of 3.2: three blocks, SIGNOFF PASS eight times
========================================================

``make signoff`` ran on a clean clone of commit dba450b with ``build``
empty and an empty ``HOME``, from 07:26:16 to 09:50:47 UTC: 145 minutes.
It built 3.0, the wide-memory derivative and the rectangular derivative
from synthesis to GDS and the views side by side (8, 6 and 4 threads) in
33 minutes, then ran for each block in turn the whole sign-off with
``--record`` and ``--release`` under each of its configurations, each
block's own checks beside the next block's sign-off, and exited 0. The
machine was a new one, with the same tool versions; an earlier start of
the same commit on the previous machine was cut off by that machine's stop
during 3.0's sign-off, and its results are not used here. The LEF and
twelve Liberty views of each block came out byte-equal to the committed
ones: 3.0's and the wide derivative's are those of 3.1's release run
(``runs/signoff-20.rst``), and the rectangle's were written from its
development build's second layout. ``rebuilt`` found every committed view
equal to the one just built (18 of 18 on the rectangle). 3.0's and the
wide derivative's figures in ``runs/signoff.csv`` came out unchanged; the
rectangle's rows, first written by a development run of its first layout,
now hold its release layout's figures and are committed with this record.

Verdicts
--------

.. code-block:: text

   signoff: ratid --record
   SIGNOFF PASS ratid: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff: ratid --release
   SIGNOFF PASS ratid: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff: ratid_1228 --record
   SIGNOFF PASS ratid_1228: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff: ratid_1228 --release
   SIGNOFF PASS ratid_1228: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff: ratid_wide --record
   SIGNOFF PASS ratid_wide: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff: ratid_wide --release
   SIGNOFF PASS ratid_wide: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff: ratid_rect --record
   SIGNOFF PASS ratid_rect: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff: ratid_rect --release
   SIGNOFF PASS ratid_rect: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff: every block, exit 0

Under ``signoff/ratid_rect.toml`` every check passed: lock, design, bench
(18 of 18), coverage, mutants (all 93.3%, 28 of 30; control 70%, 14 of
20), gatesim, size, equiv, rtl, structure, crossings, placement, macros,
grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions, rebuilt (18 of 18), goals (6 of
6) and, in the ``--release`` run, record (18 of 18); frozen, antenna,
levels and faults had nothing to judge, nor had record in the
``--record`` run, which writes the record.

Figures
-------

From the ``report.json`` of the rectangle's record run (power and drop rest
on the memories' typical-only views and are estimates); 3.0's and the wide
derivative's are those of ``runs/signoff-20.rst``:

.. code-block:: text

   ratid_rect (1,105.92 MHz): setup +10.0 ps (func SS); hold +6.8 ps (shift FF);
     5,839.3 um2, 31,299 synthesized cells; 9.507 mW of standard cells, power_mw 103.71;
     drop 1.13% VDD / 1.47% VSS; wire 349,065 um; worst transition at SS 275.6 ps (rebuffer3176/Y);
     540,000 per second, 1,080 cycles; die 225.18 x 112.59 um, 25,353.0 um2

Own checks
----------

.. code-block:: text

   3.0
   floor-mutants: PASS 29 of 31 mutants caught in 728 s
   views: PASS LEF with 273 signal pins, 12 Liberty views within 3 ps or 1%, FF clock-to-output at most 60% of SS
   targets: PASS SLVT 9.0%, hold buffers 1.97%, every skew and insertion within limits   (once for each grade)
   scan-sim: PASS 16 chains, 802 bits each
   xcheck: PASS 3223 core cycles checked, 1 record, 512 beats accepted
   spares: all passed; floorplan-check: all passed (func and shift)
   stale: 60 gates, 245 registers of 5735 bits, 145469597 deposits; 12 passed, 0 failed
   proof: mutant 97 leaves fw and power of the line detector unchanged, proved; negative variant fails as it must
   signoff-checks: base exit 0

   wide derivative
   views: PASS LEF with 273 signal pins, 12 Liberty views within 3 ps or 1%, FF clock-to-output at most 62% of SS
   targets: PASS SLVT 5.8%, hold buffers 2.10%, every skew and insertion within limits
   scan-sim: PASS 16 chains, 832 bits each
   xcheck: PASS 3224 core cycles checked, 1 record, 512 beats accepted
   spares: all passed; floorplan-check: all passed (func and shift)
   stale: 62 gates, 248 registers of 5991 bits, 147205378 deposits; 12 passed, 0 failed
   lef-compare: PASS outline, class and every pin in the same order with the same shapes, obstructions left out
   lef-compare-fault: PASS the comparison failed on a LEF with cap_data[0] moved
   signoff-checks: wide exit 0

   rectangle
   views: PASS LEF with 273 signal pins, 12 Liberty views within 3 ps or 1%, FF clock-to-output at most 60% of SS
   targets: PASS SLVT 6.2%, hold buffers 2.82%, every skew and insertion within limits
   scan-sim: PASS 16 chains, 802 bits each
   xcheck: PASS 3223 core cycles checked, 1 record, 512 beats accepted
   spares: all passed (87 clusters, spread 4.3 um, regions 13.3 um); floorplan-check: all passed (func and shift)
   floorplan-check: outline ok (die 225.180 x 112.590 um (2.0000:1), 25353.0 um2 of at most 25466.0 um2, no notch blockage)
   floorplan-check: macro-places ok (8 capture banks at y 66.960 with the top 1.470 um under the core, corridor 15.788 um, 10 bin memories at y 2.160, facing pairs)
   floorplan-check-rect-fault: PASS the check failed on the damaged copy and named the stretched and notched outline, the bank
     off its row, the turned memory, both moved pins and the row in the keep-out, and stopped on the rectangle read as an L
   stale: 60 gates, 245 registers of 5735 bits, 145469597 deposits; 12 passed, 0 failed
   lef-compare: PASS every pin in the same order with the same direction and use, each signal pin on M7 or below, outline and places left out
   lef-compare-fault: PASS the pin comparison failed on the swapped pins, the changed direction and the pin on M8, and passed the moved pin
   signoff-checks: rect exit 0

What stays open
---------------

* The rectangle's capture write data keeps 12.0 ps on its longest path, and
  its global route overflows over the inner capture banks before the
  detailed route clears it (``runs/release-32.rst``).
* The release run was not repeated on the commits that add this record
  and the documents, which change no file that the build reads.
