Release runs of release 2.1 (run 15)
====================================

``make signoff`` on a clean checkout of commit 6642d5d, with ``build``
empty, took 2,946 s (49 minutes). It built release 2.1 from synthesis to
GDS and its views, ran ``signoff run signoff/ratid.toml --record -j 8``
and then ``--release -j 8``, the floor mutants beside them, the views
check and the own checks, and ended with exit 0. The layout equalled that
of run 14 and of the working build: 3,169 hold buffers before the trim,
1,891 trimmed, 4,181 cells recovered, the same LEF and Liberty views
(``rebuilt`` 13 of 13) and the same ``runs/signoff.csv`` rows.

.. code-block:: text

   PASS  rebuilt      13 of 13 items passed, 1 s
   PASS  slack        42 of 42 items passed, 116 s
   PASS  equiv        6 of 6 items passed, 361 s
   PASS  power        6 of 6 items passed, 406 s
   PASS  clocks       16 of 16 items passed, 420 s
   PASS  bench        18 of 18 items passed, 479 s
   PASS  gatesim      24 of 24 items passed, 518 s
   PASS  ir           2 of 2 items passed, 531 s
   PASS  drc          3 of 3 items passed, 642 s
   PASS  mutants      2 of 2 items passed, 754 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS ratid: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ratid: 30 passed; not applicable: frozen, antenna, levels, faults
   floor-mutants: ring_default_depth_2 caught by 1 of 12 runs: test=all_resets,seed=5
   floor-mutants: PASS 29 of 31 mutants caught in 673 s
   views: PASS LEF with 273 signal pins, 12 Liberty views within 3 ps or 1%, FF clock-to-output at most 60% of SS
   targets: PASS SLVT 5.9%, hold buffers 1.87%, every skew and insertion within limits
   scan-sim: PASS 16 chains, 760 bits each
   xcheck: PASS 3221 core cycles checked, 1 record, 512 beats accepted
   spares: all passed
   signoff: exit 0

The figures are those of run 14: setup +10.3 ps (func SS), hold +6.4 ps
(shift FF), 103.39 mW of which 9.288 mW in standard cells, 5,621.1 um2 of
cells, 320,195 um of wire. The record run counted mutant 98 as a survivor
(eight), and the release run set it aside by sign-off's rule and redrew it
(seven); the other seven survivors are the same in both. The goals of 2.1
passed in both runs. Figures against release 2.0.1 are in
``runs/power-02.rst``.
