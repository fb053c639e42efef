Release run of release 1.1 (run 8)
==================================

``signoff run signoff/ratid_eco.toml --release -j 8`` on the layout of
``runs/signoff-07.rst``, with the sources of commit 16e62c2 (which differ
from the release commit cb27597 in documents only), gave SIGNOFF PASS in
24 minutes: 31 checks passed, with nothing pending, and antenna, levels
and faults had nothing to judge.

.. code-block:: text

   PASS  rebuilt      13 of 13 items passed, 2 s
   PASS  frozen       7 of 7 items passed, 280 s
   PASS  slack        42 of 42 items passed, 304 s
   PASS  equiv        6 of 6 items passed, 696 s
   PASS  bench        18 of 18 items passed, 713 s
   PASS  rtl          7 of 7 items passed, 1070 s
   PASS  mutants      2 of 2 items passed, 1404 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ratid_eco: 31 passed; not applicable: antenna, levels, faults

The record check found every main figure within 2% of the row that run 7
wrote in ``runs/signoff.csv``, and the rebuilt check found the committed
LEF (``views/ratid.lef``, equal to 1.0.1's) and the twelve Liberty views
of ``views/1.1/`` equal to those built from this layout.
