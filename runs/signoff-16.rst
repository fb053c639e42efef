Sign-off of the 3.0 build at both grades
========================================

The build of commit 54ebec2, made by ``make views`` on a clean clone at the
default thread counts, was judged by whole sign-off runs under
``signoff/ratid_1228.toml`` and then ``signoff/ratid.toml`` (without
``--record`` or ``--release``), in that clone. The runs are not the
release run: the clone held 2.1's committed views, so ``rebuilt`` fails,
and no ``--record`` run had written the grade's row, so ``record`` fails.

At 1,228.8 MHz:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 145 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n
   PASS  slack        42 of 42 items passed, 149 s
   PASS  power        ...
   PASS  ir           2 of 2 items passed, 483 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: bench_candidates_per_second=5.4e+05 bench_latency_cycles=1080 cell_area_um2=5857.8
     power_mw=114.88 period_ns=0.8138 setup_slack_ns=0.010004 hold_slack_ns=0.00322
     candidates_per_second_at_grade=6e+05 standard_cell_power_mw=10.657
   SIGNOFF FAIL ratid_1228 (not signed off): 27 passed; failed: electrical, rebuilt, record

Every check of timing, power, drop, DRC, LVS, equivalence, crossings, the
bench on RTL and netlists, coverage and mutants passed. The static drop is
1.66% on the worse rail, with 104.22 mW of memories. Standard cells draw
10.657 mW on the workload at TT, against the goal of 11.2 mW.

The one real failure is ``port_buffers``: the repair after the clock tree
had taken the flow's input buffer of ``core_rst_n`` and left the pin on
the two synchronizer flops and a gate. The port-buffer step of
``flow/cts_post.tcl`` added buffers only to ports that met logic before the
repair, and left the flow's own buffers free to be removed. Commit 8d8e58a
keeps those buffers with ``dont_touch``. The layout built with that fix has
not been judged by sign-off.

Mutant survivors of the draw at the grade: 0 (``square_q[42]`` stuck at 0
in the line detector, new with this draw), 7, 16, 90, 94, 96, 99
(``product_valid``'s reset, new), 100 and 105 (2.1's 98 and 103, renumbered).

At 1,105.92 MHz, on the same build:

.. code-block:: text

   FAIL  electrical   (port_buffers: core_rst_n, as above)
   PASS  goals        ...
   FAIL  record       13 of 18 items passed
           fail cell_area_um2: 5857.8, recorded as 5621.1 (within 112)
           fail setup_slack_ns: 0.049006, recorded as 0.010323 (within 0.0181)
           fail standard_cell_power_mw: 9.6037, recorded as 9.2881 (within 0.186)
   figures: bench_latency_cycles=1080 cell_area_um2=5857.8 power_mw=103.71 period_ns=0.9042
     setup_slack_ns=0.049006 hold_slack_ns=0.00322 standard_cell_power_mw=9.6037
   SIGNOFF FAIL ratid (not signed off): 27 passed; failed: electrical, rebuilt, record

Setup keeps +49.0 ps at the specification's clock, and the standard cells
draw 9.604 mW against the goal of 10.1 mW (``power_mw`` 103.71 against
104.2); the drop is 1.50%. ``record`` compares with 2.1's recorded row,
which 3.0 replaces with its own ``--record`` run.

The build of commit 8d8e58a, with the port buffers kept, passes
``electrical`` at the grade (``signoff run signoff/ratid_1228.toml --only
electrical``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 189 s
