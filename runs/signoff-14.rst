First release run of release 2.1 (run 14)
=========================================

``make signoff`` on a clean checkout of commit d233aed, with ``build``
empty, built release 2.1 from synthesis to GDS and its views and ran
``signoff run signoff/ratid.toml --record -j 8 --out
build/signoff/record``; the whole command took 3,231 s. SIGNOFF PASS: 29 checks passed, and ``rebuilt``
proved the built LEF and Liberty views byte-equal to the committed ones.
The layout equalled that of the working build of the same commit: the
same 3,169 hold buffers before the trim, 1,891 trimmed, 4,181 cells
recovered, and every recorded figure to the digit.

.. code-block:: text

   PASS  rebuilt      13 of 13 items passed, 1 s
   PASS  slack        42 of 42 items passed, 148 s
   PASS  equiv        6 of 6 items passed, 154 s
   PASS  power        6 of 6 items passed, 361 s
   PASS  bench        18 of 18 items passed, 458 s
   PASS  ir           2 of 2 items passed, 461 s
   PASS  clocks       16 of 16 items passed, 529 s
   PASS  routing      5 of 5 items passed, 560 s
   PASS  gatesim      24 of 24 items passed, 646 s
   PASS  drc          3 of 3 items passed, 684 s
   PASS  mutants      2 of 2 items passed, 838 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ratid: 29 passed; not applicable: frozen, antenna, levels, faults, record

The run wrote the ``ratid`` rows of ``runs/signoff.csv``, with the new
figure ``standard_cell_power_mw`` (9.28807, the goal's formula
``power_mw - macro_power_mw``):

.. code-block:: text

   figures: bench_candidates_per_second=5.4e+05 bench_latency_cycles=1078 synth_cells=31084 die_area_um2=31061
     core_area_um2=30289 cell_area_um2=5621.1 wire_length_um=3.202e+05 power_mw=103.39 period_ns=0.9042
     setup_slack_ns=0.010323 hold_slack_ns=0.006352 timed_endpoints=27111 exceptions=12 excepted_endpoints=316
     max_delays_ns=0.9042 standard_cell_power_mw=9.2881

The goals of 2.1 passed: standard-cell power 9.288 mW (at most 10.280),
``power_mw`` 103.39 mW (at most 104.382), cell area 5,621.1 um2 (at most
5,892.65), with the specification's three. ``equiv`` compared the routed
netlist with the gated RTL (only with ``scan_en`` and ``scan_mode`` at 0,
and 1,310 of 20,119 compare points of the decimator rest on random
cycles, as sign-off notes). The bench and the gate-level runs used the
locked 2.0.1 bench. The mutant draw left seven survivors, all in the
table of faults that cannot be seen at the ports (``doc/testbench.rst``):

.. code-block:: text

   note: survivor 7 (all): rtl/ratid_bin_memory.v:38: u_prefix.u_bin_memory.g_set[0].g_file15[1].u_bank.ren_in stuck at 1
   note: survivor 16 (all): rtl/ratid_config_copy.v:29: u_config_copy.toggle_seen inverted
   note: control: set aside by rule, without proof, and redrawn: 98. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   note: survivor 90 (control): rtl/ratid_line_detector.v:334: u_narrowband.u_line_detector.compare inverted as the condition of 'fw <= ...'
   note: survivor 94 (control): rtl/ratid_line_detector.v:202: 'step < 4'd14' stuck at 1, in the logic of u_narrowband.u_line_detector.reference_update
   note: survivor 96 (control): rtl/ratid_prefix_scorer.v:393: bit 0 of a constant inverted in 'if (core_rst) begin', in the logic of u_prefix.u_scorer15.byte_valid
   note: survivor 103 (control): rtl/ratid_replay.v:105: '~bin_busy[next_set]' stuck at 1 in '... & ~bin_busy[next_set]', in the logic of u_capture.u_replay.start_soon
   note: survivor 109 (control): rtl/ratid_narrowband_tests.v:224: u_capture.u_buffer.core_rst stuck at 0 as the condition of 'if (core_rst) begin', in the logic of u_narrowband.u_tests.step

The ``--release`` run then gave SIGNOFF PASS with 30 checks, ``record``
18 of 18 against the rows just written, and the views check, targets,
scan shift, four-state check and spare map passed:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ratid: 30 passed; not applicable: frozen, antenna, levels, faults
   views: PASS LEF with 273 signal pins, 12 Liberty views within 3 ps or 1%, FF clock-to-output at most 60% of SS
   targets: PASS SLVT 5.9%, hold buffers 1.87%, every skew and insertion within limits
   scan-sim: PASS 16 chains, 760 bits each
   xcheck: PASS 3221 core cycles checked, 1 record, 512 beats accepted
   spares: all passed

The floor mutants failed, so ``make signoff`` ended with exit 1:

.. code-block:: text

   floor-mutants: power_window_late survives every run, argued in tests/mutants/floor/survivors.txt
   floor-mutants: ring_default_depth_2 FAIL survives every run
   floor-mutants: FAIL 28 of 31 mutants caught in 742 s

``ring_default_depth_2`` had been caught by ``all_resets`` alone, whose
seed 60 sent ``lte_tone_m4db`` under the ring's reset value with the
cases of release 2.0. With the locked 2.0.1 cases that seed sends other
captures, and the mutant survived on the 2.0.1 RTL as well (a run of the
one mutant on commit 4e68f41). Seed 5, the smallest that sends capture 35
under the reset value, fails on the mutant and passes on the RTL; commit
6642d5d makes it the run's seed, and run 15 is the release run on it.

Figures of this run against release 2.0.1 are in ``runs/power-02.rst``.
