Second release run of 3.0: one pin over the transition limit
============================================================

``make signoff`` ran on a clean clone of commit ca08b63 (the spare-flop
fix of runs/signoff-17.rst and its views) with ``build`` empty, from
18:01 to 19:27 UTC: 86 minutes. The build was byte-equal to the trial
build of the fix: the LEF and all twelve Liberty views equalled the
committed ones. Every sign-off run failed one check, ``electrical``:

.. code-block:: text

   signoff: ratid --record
   FAIL  electrical   11 of 13 items passed, 144 s
           fail slew/func/SS: 1 pins over; worst u_prefix.u_scorer15.threshold[3]$_DFFE_PP_/SE 0.3236 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst u_prefix.u_scorer15.threshold[3]$_DFFE_PP_/SE 0.3236 ns (at most 0.32)
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL ratid (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, levels, faults, record
   signoff: ratid --release
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL ratid (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, levels, faults
   signoff: ratid_1228 --record
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL ratid_1228 (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, levels, faults, record
   signoff: ratid_1228 --release
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL ratid_1228 (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, levels, faults

.. code-block:: text

   ratid (1,105.92 MHz): setup +68.7 ps, hold +2.9 ps (shift FF), 5,869.0 um2, 9.569 mW of standard cells,
     power_mw 103.67, drop 1.66% VDD / 1.50% VSS, mutants 93.3%
   ratid_1228 (1,228.8 MHz): setup +10.1 ps, hold +2.9 ps, 9.569 -> 10.619 mW, power_mw 114.84,
     drop 1.84% VDD / 1.66% VSS, mutants 90.0%, 600,002 candidates per second at the grade

Every own check passed:

.. code-block:: text

   floor-mutants: PASS 29 of 31 mutants caught in 795 s
   views: PASS LEF with 273 signal pins, 12 Liberty views within 3 ps or 1%, FF clock-to-output at most 60% of SS
   targets: PASS SLVT 9.0%, hold buffers 1.97%, every skew and insertion within limits     (both grades)
   scan-sim: PASS 16 chains, 802 bits each
   xcheck: PASS 3223 core cycles checked, 1 record, 512 beats accepted
   spares: all passed            (spare-spread: every cell within 3.8 um of its cluster's centre)
   floorplan-check: all passed
   stale: PASS                   (12 of 12 tests)
   proof: mutant 97 leaves fw and power of the line detector unchanged, proved; negative variant fails as it must
   signoff: exit 1

The release is not signed off, and the run's ``runs/signoff.csv`` rows
were not committed.

The failing pin
---------------

``rebuffer1248``, a ``BUFx2_ASAP7_75t_R`` that the setup repair after the
clock tree put in, drives 17 ``SE`` pins of the scan enable between the
30 kHz correlator and the 15 kHz scorer. Its slowest load reads 323.6 ps
at SS against the library's 320 ps. The first release build (runs/signoff-17.rst),
whose spare flops were free, passed ``electrical``.
The flow's repair works with a 20% slew margin on its own estimate of the
wires, which read this net lower; the ECO sessions' extraction
(``flow/eco_session.tcl``) reads the same 323.6 ps as sign-off, but the ECO
mends only hold.

The fix is a scripted slew stage in the ECO on the routed database
(commit d91eeab). ``flow/slew_check.tcl`` lists every pin whose transition
at SS lies within 15 ps of its own limit in that extraction, with its
driver; ``flow/slew_eco.tcl`` gives each driver the next drive strength of
its function and flavour (hold buffers, registers, spares and
``dont_touch`` cells keep theirs) and routes the changed nets again; after
the last timing round the ECO fails on any pin over its limit. On this
layout's routed database it listed 19 pins and sized one driver:

.. code-block:: text

   slew_check: 100000 pins read, 1 over their limit, 19 within 15 ps of it, worst slack -3.6 ps
   slew_eco: rebuffer1248 BUFx2_ASAP7_75t_R -> BUFx3_ASAP7_75t_R
   slew_eco: kept hold5476 (BUFx2_ASAP7_75t_R)
   slew_eco: 1 drivers resized, 1 kept, 2 nets to route again
   eco: after recovery worst setup 10.08 ps, worst hold 2.20 ps, 0 pins under zero
   slew_check: 100000 pins read, 0 over their limit, 0 within 0 ps of it, worst slack 13.5 ps

On that trial build (``make views`` restarted at the ECO in the trial
clone), sign-off's ``electrical`` and ``slack`` checks pass under both
configurations (``signoff run ... --only electrical,slack``):

.. code-block:: text

   ratid_1228: PASS electrical 13 of 13, PASS slack 42 of 42; setup +10.1 ps, hold +2.2 ps (shift FF)
   ratid:      PASS electrical 13 of 13, PASS slack 42 of 42; setup +68.7 ps, hold +2.2 ps (shift FF)

Its views are committed (6c94617). No whole sign-off and no release run
has judged that layout yet.
