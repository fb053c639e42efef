Third release run of 3.0: SIGNOFF PASS at both grades
=====================================================

``make signoff`` ran on a clean clone of commit bc7bfc7 (the slew stage of
the routed-layout ECO, commit d91eeab, and the views of its trial build)
with ``build`` empty and an empty ``HOME``, from 20:59:56 to 22:37:49 UTC:
98 minutes. It built 3.0 from synthesis to GDS and the views, ran the whole
sign-off with ``--record`` and ``--release`` under both configurations, the
floor mutants and every own check, and exited 0. The build gave the same
layout as the trial build of runs/signoff-18.rst: the ECO's slew stage
listed and sized the same driver, and sign-off's ``rebuilt`` found the LEF,
the twelve Liberty views and the SDC of each grade equal to the committed
ones (20 of 20). The run's ``runs/signoff.csv`` is committed with this
record.

Verdicts
--------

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

The checks of the release run under ``signoff/ratid_1228.toml`` (those
under ``signoff/ratid.toml`` are the same, with 6 goals):

.. code-block:: text

   PASS lock 3/3       PASS design 14/14    PASS bench 18/18      PASS coverage 3/3
   PASS mutants 2/2    PASS gatesim 24/24   PASS size 2/2         PASS equiv 6/6
   PASS rtl 7/7        PASS structure 7/7   PASS crossings 6/6    PASS placement 4/4
   PASS macros 11/11   PASS grid 7/7        PASS routing 5/5      PASS power 6/6
   PASS ir 2/2         PASS drc 3/3         PASS lvs 7/7          PASS corners 11/11
   PASS parasitics 3/3 PASS slack 42/42     PASS clocks 16/16     PASS electrical 13/13
   PASS sdc 23/23      PASS constrained 19/19 PASS exceptions 3/3 PASS rebuilt 20/20
   PASS goals 7/7      PASS record 19/19
   N/A  frozen, antenna, levels, faults

Figures
-------

From the ``report.json`` of the two release runs (power and drop rest on
the memories' typical-only views and are estimates):

.. code-block:: text

   ratid (1,105.92 MHz): setup +68.7 ps (func SS), +741.5 ps (shift SS); hold +2.2 ps (shift FF),
     func SS / TT / FF +15.5 / +13.7 / +6.6 ps; 5,869 um2, 32,382 synthesized cells;
     9.569 mW of standard cells, power_mw 103.67; drop 1.66% VDD (memory_clock_5) / 1.50% VSS;
     mutants 93.3% (28 of 30), control 70%; 540,000 per second, 1,080 cycles
   ratid_1228 (1,228.8 MHz): setup +10.1 ps (func SS), +651.1 ps (shift SS); hold +2.2 ps (shift FF);
     10.619 mW of standard cells, power_mw 114.84; drop 1.84% VDD / 1.66% VSS;
     mutants 90.0% (27 of 30), control 70%; 600,002 candidates per second at the grade
   both: clock skew 39.2 ps, port skew 17.3 ps; wire 325,708 um; largest transition at SS
     306.5 ps at hold5476/Y (library limit 320 ps), 13.5 ps below it

The slew stage of the ECO (``build/ratid/eco.log``):

.. code-block:: text

   slew_check: 100000 pins read, 1 over their limit, 19 within 15 ps of it, worst slack -3.6 ps
   slew_eco: rebuffer1248 BUFx2_ASAP7_75t_R -> BUFx3_ASAP7_75t_R
   slew_eco: kept hold5476 (BUFx2_ASAP7_75t_R)
   slew_eco: 1 drivers resized, 1 kept, 2 nets to route again
   eco: after recovery worst setup 10.08 ps, worst hold 2.20 ps, 0 pins under zero
   slew_check: 100000 pins read, 0 over their limit, 0 within 0 ps of it, worst slack 13.5 ps

Own checks
----------

Every own check that ``make signoff`` runs passed:

.. code-block:: text

   floor-mutants: PASS 29 of 31 mutants caught in 753 s
   views: PASS LEF with 273 signal pins, 12 Liberty views within 3 ps or 1%, FF clock-to-output at most 60% of SS
   targets: PASS SLVT 9.0%, hold buffers 1.97%, every skew and insertion within limits   (once for each grade)
   scan-sim: PASS 16 chains, 802 bits each
   xcheck: PASS 3223 core cycles checked, 1 record, 512 beats accepted
   spares: all passed            (spare-spread: every cell within 6.4 um of its cluster's centre, plan 8.0)
   floorplan-check: all passed   (func and shift constraints of the grade)
   stale: 60 gates, 245 registers of 5735 bits (12 of 291 bits held), 145469597 deposits
   stale: 12 passed, 0 failed
   proof: mutant 97 leaves fw and power of the line detector unchanged, proved; negative variant fails as it must
   signoff: exit 0

What stays open
---------------

* Hold is +2.2 ps at its worst (shift mode at FF, a scan path), the least
  of any release (2.1: +6.4 ps). A top level that times the block flat may
  read a few ps less.
* Mutant 0 of sign-off's draw (``square_q[42]`` stuck at 0) survives the
  locked bench at 1,228.8 MHz; it is one of the three survivors there
  (two at 1,105.92 MHz). The unit test of the line detector catches it
  (``make unit-fault``); doc/testbench.rst argues the others.
* The 5% gate before the detailed route (-40.7 ps at 0.8138 ns):
  ``flow/report_groups.tcl`` on this build's sized placement
  (``GROUPS_STAGE=resized``, ideal clocks) reads -45.4 ps on the capture
  FIFO's scan link (``scan_lockup_1_2`` to ``g_entry[2].data[34]/SI``, one
  cell) and -43.6 ps in the 30 kHz correlator, 4.7 and 2.9 ps beyond the
  gate; the decimator (-34.2 ps) and the other groups are within it. On the
  database after the clock tree and its repair (``GROUPS_STAGE=cts``) no
  group misses: the worst is +2.4 ps (``res_ready`` to the result queue's
  head).
