Release run of 3.1: both blocks, SIGNOFF PASS six times
=======================================================

``make signoff`` ran on a clean clone of commit 742167e with ``build``
empty and an empty ``HOME``, from 00:53:10 to 03:08:18 UTC: 135 minutes.
It built 3.0 and the wide-memory derivative from synthesis to GDS and the
views side by side (8 and 6 threads), then ran for each block the whole
sign-off with ``--record`` and ``--release`` under each of its
configurations and every own check, and exited 0. The layouts are those
of the development builds: the routed DEF of 3.0 is byte-equal to that of
3.0's release run (bc7bfc7, ``runs/signoff-19.rst``), the derivative's to
that of its first build (``runs/release-31.rst``), and ``rebuilt`` found
every committed view equal to the one just built (3.0: 20 of 20, the
derivative: 18 of 18). 3.0's figures in ``runs/signoff.csv`` came out
unchanged; the run added the derivative's rows, which are committed with
this record.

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
   signoff: base exit 0
   signoff: ratid_wide --record
   SIGNOFF PASS ratid_wide: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff: ratid_wide --release
   SIGNOFF PASS ratid_wide: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff: wide exit 0
   signoff: both blocks, exit 0

Under ``signoff/ratid_wide.toml`` every check passed: lock, design, bench
(18 of 18), coverage, mutants (all 93.3%, 28 of 30, one set aside;
control 70%), gatesim, size, equiv, rtl, structure, crossings, placement,
macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions, rebuilt (18 of 18),
goals (6 of 6) and record (18 of 18).

Figures
-------

From the ``report.json`` of the three release runs (power and drop rest on
the memories' typical-only views and are estimates):

.. code-block:: text

   ratid (1,105.92 MHz): setup +68.7 ps (func SS); hold +2.2 ps (shift FF); 5,869.0 um2;
     9.569 mW of standard cells, power_mw 103.67; drop 1.66% VDD (memory_clock_5) / 1.50% VSS;
     mutants 93.3%, control 70%; 540,000 per second, 1,080 cycles
   ratid_1228 (1,228.8 MHz): setup +10.1 ps; hold +2.2 ps; 10.619 mW, power_mw 114.84;
     drop 1.84% / 1.66%; mutants 90.0%, control 70%
   ratid_wide (1,105.92 MHz): setup +10.3 ps (func SS, u_correlator15.four_energy[16]);
     hold +3.3 ps (shift FF, cap_data[27] into a FIFO entry); 5,894.2 um2, 32,433 synthesized
     cells; 9.340 mW of standard cells, power_mw 102.89; drop 1.06% VDD (a bin memory) / 1.50% VSS;
     wire 322,050 um; worst transition at SS 265.6 ps (rebuffer3033/Y); 540,000 per second,
     1,081 cycles

Own checks
----------

.. code-block:: text

   3.0
   floor-mutants: PASS 29 of 31 mutants caught in 747 s
   views: PASS LEF with 273 signal pins, 12 Liberty views within 3 ps or 1%, FF clock-to-output at most 60% of SS
   targets: PASS SLVT 9.0%, hold buffers 1.97%, every skew and insertion within limits   (once for each grade)
   scan-sim: PASS 16 chains, 802 bits each
   xcheck: PASS 3223 core cycles checked, 1 record, 512 beats accepted
   spares: all passed; floorplan-check: all passed (func and shift)
   stale: 60 gates, 245 registers of 5735 bits, 145469597 deposits; 12 passed, 0 failed
   proof: control, data and cover pass; the negative variants fail as they must

   derivative
   views: PASS LEF with 273 signal pins, 12 Liberty views within 3 ps or 1%, FF clock-to-output at most 62% of SS
   targets: PASS SLVT 5.8%, hold buffers 2.10%, every skew and insertion within limits
   scan-sim: PASS 16 chains, 832 bits each
   xcheck: PASS 3224 core cycles checked, 1 record, 512 beats accepted
   spares: all passed; floorplan-check: all passed (func and shift, memories 4 fakeram_256x128 and 10 fakeregfile_128x64)
   stale: 62 gates, 248 registers of 5991 bits, 147205378 deposits; 12 passed, 0 failed
   lef-compare: PASS outline, class and every pin in the same order with the same shapes, obstructions left out
   lef-compare-fault: PASS the comparison failed on a LEF with cap_data[0] moved

What stays open
---------------

* The derivative's worst setup is +10.3 ps, the bound of its
  threshold-voltage recovery, and its hold +3.3 ps in shift at FF.
* The 5% gate before the detailed route holds in both blocks only after
  the clock trees (``runs/wide-placed-01.rst``, ``runs/signoff-19.rst``).
* Mutant 0 of sign-off's draw on 3.0 survives at 1,228.8 MHz; the unit
  test catches it. No survivor of the derivative's draw lies in its new
  RTL.
* The release run was not repeated on the commits that add this record
  and the documents, which change no file that the build reads.
