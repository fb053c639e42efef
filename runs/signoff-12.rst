Sign-off of releases 2.0 and 2.0.1 with --record (run 12)
=========================================================

``make signoff`` on a clean checkout of commit 37d3a16, with ``build``
empty, first built release 2.0 from synthesis to GDS and its views and ran
``signoff run signoff/ratid.toml --record -j 8 --out
build/signoff/record``. SIGNOFF PASS: 29 checks passed, and the ``ratid``
rows it wrote to ``runs/signoff.csv`` equalled the committed ones of
run 10 digit for digit, so the file did not change. ``rebuilt`` proved the
built LEF and Liberty views byte-equal to the committed 2.0 views: the
database that the ECO starts from is the released one.

.. code-block:: text

   PASS  rebuilt      13 of 13 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 112 s
   PASS  slack        42 of 42 items passed, 130 s
   PASS  bench        18 of 18 items passed, 340 s
   PASS  gatesim      24 of 24 items passed, 472 s
   PASS  drc          3 of 3 items passed, 592 s
   PASS  mutants      2 of 2 items passed, 716 s
   SIGNOFF PASS ratid: 29 passed; not applicable: frozen, antenna, levels, faults, record

After the 2.0 release run and checks (run 13) the same command applied
the patch of ``eco/`` to a copy of the sources, synthesized it, ran the
ECO on the rebuilt 2.0 database (``runs/eco-201.rst``), made the flow
variant's final stages, GDS and views, and ran ``signoff run
signoff/ratid_201.toml --record -j 8 --out build/signoff/eco-record``
(about 12 minutes). SIGNOFF PASS: 30 checks passed, antenna, levels and
faults had nothing to judge, and the run wrote the ``ratid_201`` rows of
``runs/signoff.csv``.

.. code-block:: text

   PASS  rebuilt      13 of 13 items passed, 1 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  bench        18 of 18 items passed, 131 s
   PASS  frozen       9 of 9 items passed, 137 s
   PASS  slack        42 of 42 items passed, 155 s
   PASS  equiv        6 of 6 items passed, 277 s
   PASS  rtl          7 of 7 items passed, 495 s
   PASS  gatesim      24 of 24 items passed, 510 s
   PASS  ir           2 of 2 items passed, 524 s
   PASS  drc          3 of 3 items passed, 591 s
   PASS  mutants      2 of 2 items passed, 690 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ratid_201: 30 passed; not applicable: antenna, levels, faults, record

The bench, coverage and sign-off's mutants ran on the patched RTL and
bench, the gate-level runs on the patched netlist, and ``equiv`` compared
the routed netlist with the patched RTL synthesized again by the released
script (32,703 cells). The recorded figures differ from 2.0's in three:
``synth_cells`` (32,703 against 33,062, since synthesis restructures
unchanged logic from run to run), ``wire_length_um`` (322,107 against
322,090) and ``power_mw`` (106.952 against 106.953). Worst slack, drop,
skew, insertion, SLVT share and hold buffers equal 2.0's
(``runs/eco-201.rst``).
