Release run of release 2.0 (run 11)
===================================

The same ``make signoff`` on the clean checkout of commit 2ca84ee then
ran ``signoff run signoff/ratid.toml --release -j 8 --out
build/signoff/release`` on the layout of run 10. SIGNOFF PASS: 30 checks
passed, nothing pending, and the record check compared the run's figures
with the row that run 10 had just written:

.. code-block:: text

   PASS  rebuilt      13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ratid: 30 passed; not applicable: frozen, antenna, levels, faults

After the two runs the same command ran the floor mutants (beside the
sign-off, on four cores), the views check and the own checks:

.. code-block:: text

   floor-mutants: PASS 29 of 31 mutants caught in 631 s
   views: PASS LEF with 273 signal pins, 12 Liberty views within 3 ps or 1%, FF clock-to-output at most 61% of SS
   targets: PASS SLVT 11.4%, hold buffers 4.08%, every skew and insertion within limits
   scan-sim: PASS 16 chains, 760 bits each
   xcheck: PASS 3221 core cycles checked, 1 record, 512 beats accepted
   spares: all passed
   signoff: exit 0

The whole command took 2,359 s: synthesis to GDS and the views, both
sign-off runs and the checks. The built LEF and Liberty views were byte
for byte the committed ones, and the routed DEF equalled that of the
working build of the same commit.
