Release runs of releases 2.0 and 2.0.1 (run 13)
===============================================

The same ``make signoff`` on the clean checkout of commit 37d3a16 ran
``signoff run signoff/ratid.toml --release -j 8 --out
build/signoff/release`` on the 2.0 layout of run 12, then the floor
mutants, the views check and the own checks:

.. code-block:: text

   SIGNOFF PASS ratid: 30 passed; not applicable: frozen, antenna, levels, faults
   floor-mutants: PASS 29 of 31 mutants caught in 596 s
   views: PASS LEF with 273 signal pins, 12 Liberty views within 3 ps or 1%, FF clock-to-output at most 61% of SS
   targets: PASS SLVT 11.4%, hold buffers 4.08%, every skew and insertion within limits
   scan-sim: PASS 16 chains, 760 bits each
   xcheck: PASS 3221 core cycles checked, 1 record, 512 beats accepted
   spares: all passed
   signoff: release 2.0 exit 0

After run 12's 2.0.1 record it ran ``signoff run signoff/ratid_201.toml
--release -j 8 --out build/signoff/eco-release`` on the patched layout.
SIGNOFF PASS with nothing pending; the record check compared the run's
figures with the ``ratid_201`` rows that run 12 had just written:

.. code-block:: text

   PASS  rebuilt      13 of 13 items passed, 2 s
   PASS  frozen       9 of 9 items passed, 104 s
   PASS  slack        42 of 42 items passed, 134 s
   PASS  equiv        6 of 6 items passed, 283 s
   PASS  mutants      2 of 2 items passed, 705 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ratid_201: 31 passed; not applicable: antenna, levels, faults

Then the own checks of 2.0.1, the checks that must fail on damaged copies,
and the 2.0.1 bench on the 2.0 RTL:

.. code-block:: text

   views: PASS LEF with 273 signal pins, 12 Liberty views within 3 ps or 1%, FF clock-to-output at most 61% of SS
   targets: PASS SLVT 11.4%, hold buffers 4.08%, every skew and insertion within limits
   scan-sim: PASS 16 chains, 760 bits each
   xcheck: PASS 3221 core cycles checked, 1 record, 512 beats accepted
   spares: spare-used ok 4 spares of the fix wired in: spare_ringn3_NAND2x1_3, spare_ringn3_NAND2x1_2, spare_ringn3_NAND2x1_1, spare_ringn3_NOR2x1_3
   spares: all passed
   spares: spare-inputs FAILED: spare_ringn3_NAND2x1_0/A on _00977_, not on the cluster's tie
   spares: spare-used FAILED: spare_ringn3_NAND2x1_3/A still on the cluster's tie
   eco-spares-fault: PASS the check failed on the damaged copy and named the extra spare and the listed spare left on its tie
   eco check: 17 rule violations, 12 wiring faults
   eco-check-fault: PASS the check failed on the damaged copy
   [3279.3 ns] BENCH FAIL record 1 for capture 37 is ca90002500000000 (code 0 offset 0 score 0 flags 0000000 seq 0), allowed: config 0 ca90002540019080
   eco-bench-released: 1 of 12 runs fail on the released RTL
   eco-signoff: exit 0
   signoff: exit 0

The whole command took 4,326 s (72 minutes): 2.0 from synthesis to GDS
and views, its two sign-off runs and checks, then the ECO, the 2.0.1
views, its two sign-off runs and checks. The built 2.0.1 LEF and Liberty
views were byte for byte the committed ones, and the 2.0.1 DEF equalled
that of the working build.
