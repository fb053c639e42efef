Release run of 3.2.1: three blocks, SIGNOFF PASS eight times
==========================================================

``make signoff`` ran on a clean clone of commit 7cee067 with ``build``
empty and an empty ``HOME``, from 21:33:08 to 23:28:04 UTC: 115 minutes.
It built 3.0, the wide-memory derivative and the rectangular derivative
from synthesis to GDS and the views side by side (8, 6 and 4 threads) in
31 minutes, then ran for each block in turn the whole sign-off with
``--record`` and ``--release`` under each of its configurations, each
block's own checks beside the next block's sign-off, and exited 0.
CI ran on a clean clone of the same commit beside it.

The three routed DEFs and every LEF and Liberty view came out byte-equal
to those of the development build of commit 70dda10, from which the
committed reference pins and views were written, and which had been
built a second time with those reference pins to the same clock arrivals
at every register. ``rebuilt`` found every committed view and constraint
file equal to the one just built (21 of 21 on 3.0, 19 of 19 on each
derivative). The LEF abstracts are those of 3.2; the Liberty views are
new, since the layouts are.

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

Figures
-------

From each configuration's ``--record`` run (``report.json``); power and
drop rest on the memories' typical-only views and are estimates.

.. code-block:: text

   ratid (1,105.92 MHz): setup +69.7 ps func SS, +707.8 ps shift SS; hold +3.1 ps (FF, both modes);
     worst transition at SS 318.8 ps (hold5475/Y, limit 320); 5,892.7 um2, 32,382 synthesized cells;
     9.617 mW of standard cells, power_mw 103.72; drop 1.30% VDD / 1.50% VSS; wire 326,296 um;
     540,000 per second, 1,080 cycles; mutants 93.3% (28 of 30), control 70% (14 of 20)
   ratid_1228 (1,228.8 MHz): setup +10.1 ps func SS, +617.4 ps shift SS; hold +3.1 ps (FF);
     10.672 mW of standard cells, power_mw 114.89; drop 1.44% / 1.66%; mutants 90.0% (27 of 30)
   ratid_wide (1,105.92 MHz): setup +10.0 ps func SS, +841.7 ps shift SS; hold +3.6 ps (shift FF);
     worst transition at SS 266.1 ps (hold4753/A); 5,878.8 um2, 32,433 synthesized cells;
     9.258 mW, power_mw 102.81; drop 1.09% / 1.50%; wire 321,320 um; 540,000 per second, 1,081 cycles
   ratid_rect (1,105.92 MHz): setup +10.1 ps func SS, +744.3 ps shift SS; hold +3.7 ps (FF);
     worst transition at SS 284.2 ps (hold4694/Y); 5,837.5 um2, 31,299 synthesized cells;
     9.461 mW, power_mw 103.66; drop 1.20% / 1.47%; wire 343,897 um; 540,000 per second, 1,080 cycles;
     die 225.18 x 112.59 um, 25,353.0 um2

Clock trees
-----------

``make targets`` on each block with the ``--record`` run's parasitics
(ps, derates removed; skew and insertion over the registers and the memory
clock pins together, every one within 80 and 350 ps):

.. code-block:: text

   block       corner   core_clk skew / insertion   memory clock pins   cap_clk        ring_clk
   3.0         SS       35.7 / 313.3                279.7 to 302.7      15.7 / 298.6   10.0 / 244.9
               TT       29.1 / 234.8                                    15.2 / 226.6    8.5 / 184.5
               FF       28.0 / 193.3                                    14.5 / 185.5    7.9 / 151.3
   wide        SS       37.8 / 310.6                276.2 to 302.2      19.2 / 287.4   11.1 / 255.4
               TT       26.5 / 228.8                                    13.9 / 213.6    9.3 / 192.9
               FF       23.8 / 186.8                                    12.2 / 173.2    7.8 / 157.6
   rectangle   SS       41.4 / 310.2                268.8 to 291.0      14.4 / 310.0   29.4 / 301.5
               TT       31.7 / 233.0                                    13.1 / 234.6   21.4 / 227.6
               FF       26.1 / 189.8                                    13.4 / 193.2   17.7 / 186.0

Every memory clock pin lies inside its registers' range at every corner
but one: at SS the rectangle's earliest memory clock pin arrives 0.4 ps
before its earliest register (268.8 against 269.2 ps), and sets its
``core_clk`` skew of 41.4 ps.
The SLVT share and hold-buffer area are 8.4% and 2.21% (3.0), 4.4% and
2.02% (wide) and 5.6% and 2.81% (rectangle).

Own checks
----------

.. code-block:: text

   3.0
   floor-mutants: PASS 29 of 31 mutants caught in 530 s
   views: PASS LEF with 273 signal pins, 12 Liberty views within 3 ps or 1%, FF clock-to-output at most 60% of SS,
     4 hand-off SDC files read alone as sign-off reads them
   views-check-fault: PASS the check failed on the damaged copy and named the moved pin, the raised setup,
     the raised early arc and the grade file that reads outside its folder
   targets: PASS SLVT 8.4%, hold buffers 2.21%, every skew and insertion within limits   (once for each grade)
   targets-fault: PASS the check failed core_clk skew and insertion at SS, TT and FF on the late memory write clock pin
   reference-pins: PASS every reference pin within 1.0 ps of the mean at SS, TT and FF
   reference-check-fault: PASS the check failed the core_clk pin farthest from the mean
   scan-sim: PASS 16 chains, 802 bits each
   xcheck: PASS 3223 core cycles checked, 1 record, 512 beats accepted
   spares: all passed; floorplan-check: all passed (func and shift); stale: PASS
   proof: mutant 97 leaves fw and power of the line detector unchanged, proved; negative variant fails as it must

   wide
   views: PASS ..., 2 hand-off SDC files read alone as sign-off reads them
   targets: PASS SLVT 4.4%, hold buffers 2.02%, every skew and insertion within limits
   reference-pins: PASS every reference pin within 1.0 ps of the mean at SS, TT and FF
   scan-sim: PASS 16 chains, 832 bits each
   xcheck: PASS 3224 core cycles checked, 1 record, 512 beats accepted
   spares, floorplan-check, stale: PASS; lef-compare: PASS; lef-compare-fault: PASS

   rectangle
   views: PASS ..., 2 hand-off SDC files read alone as sign-off reads them
   targets: PASS SLVT 5.6%, hold buffers 2.81%, every skew and insertion within limits
   reference-pins: PASS every reference pin within 1.0 ps of the mean at SS, TT and FF
   spares, floorplan-check, scan-sim, xcheck, stale: PASS
   floorplan-check-rect-fault: PASS; lef-compare: PASS; lef-compare-fault: PASS
   signoff-checks: base exit 0, wide exit 0, rect exit 0

Reference pins
--------------

``make reference-check`` on each block (offsets of the pin's early and
late arrival from the means, SS / TT / FF):

.. code-block:: text

   3.0        core_clk  u_context.cfg1[22]                  -0.1/-0.2, -0.1/-0.1, -0.1/+0.0
              cap_clk   u_capture.u_fifo.g_entry[3].data[69]  -0.1/+0.1, -0.0/+0.1, -0.0/+0.0
              ring_clk  u_ring.ring_sr[151]                 -0.3/+0.0, +0.1/+0.3, +0.2/+0.3
              scan_clk  u_narrowband.u_tests.cross_product[12]  -0.0/+0.1, -0.1/+0.1, +0.2/+0.4
   wide       core_clk  u_narrowband.u_line_detector.line_power[6]  +0.2/+0.0, +0.3/+0.1, +0.1/-0.2
              cap_clk   u_capture.u_fifo.g_entry[1].data[124] -0.2/+0.2, -0.3/-0.1, -0.3/-0.2
              ring_clk  u_ring.ring_sr[109]                 +0.3/-0.2, +0.5/+0.2, +0.5/+0.2
              scan_clk  u_narrowband.u_line_detector.power_sum[19]  +0.1/-0.2, +0.2/-0.0, +0.0/-0.0
   rectangle  core_clk  u_prefix.u_scorer15.leave_row[0]    -0.1/-0.3, +0.2/+0.2, +0.3/+0.2
              cap_clk   u_capture.u_fifo.g_entry[3].data[107] +0.1/-0.2, +0.1/+0.0, +0.2/+0.2
              ring_clk  u_ring.ring_sr[144]                 +0.1/+0.2, -0.0/+0.0, -0.1/-0.2
              scan_clk  u_narrowband.u_decimator.part[1].pending2[3]  -0.6/+0.6, -0.5/+0.5, -0.7/+0.2

``runs/routed-321.png`` shows 3.0's routed layout (``make routed-picture``
on the development build of commit 70dda10, whose DEF equals this run's).
