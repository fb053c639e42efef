Sign-off of release 1.1 (run 7)
===============================

``signoff run signoff/ratid_eco.toml --record -j 8`` on the patched layout
of ``runs/eco-11.rst`` (built by ``make eco-gds`` and ``make eco-views``
from commit 59a3ac7) gave SIGNOFF PASS: 30 checks passed, and antenna,
levels, faults and record had nothing to judge. The run took 26 minutes.
It includes ``frozen`` against the 1.0.1 database, equivalence with the
patched synthesis and with the patched RTL, and the bench, coverage and
mutants on the patched sources.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 214 s
           note: placement: frozen.except allows 11 changes
           note: clock_tree: frozen.except allows 104 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS ratid_eco: 30 passed; not applicable: antenna, levels, faults, record

.. list-table:: Worst slack in ps, release 1.1 against 1.0.1 (run 6)
   :header-rows: 1

   * - mode and corner
     - setup 1.1
     - hold 1.1
     - setup 1.0.1
     - hold 1.0.1
   * - func SS
     - +20.0
     - +26.9
     - +20.2
     - +33.3
   * - func TT
     - +225.0
     - +20.4
     - +230.1
     - +22.5
   * - func FF
     - +278.9
     - +13.3
     - +281.7
     - +13.9
   * - shift SS
     - +4,296.7
     - +10.4
     - +4,296
     - +10.4
   * - shift TT
     - +4,431.8
     - +5.6
     - +4,431
     - +6.2
   * - shift FF
     - +4,508.6
     - +3.0
     - +4,508
     - +3.1

The worst setup path is the one of 1.0.1, inside the 30 kHz scorer
(``narrow_imag[10]`` to ``imag_hl``). The new comparison is not among the
worst paths. The func hold at SS moved to ``enter_word[44]`` of the same
scorer (+26.9 ps), a path that the new loads on the scorer's registers
touch.

Other figures: drop VDD 1.07% and VSS 1.52% (both as 1.0.1), power
106.9 mW on the workload (estimate, typical-only memory views), 38,327
placed standard cells, 5,658.4 um2 of cells, 5,955 registers, wire
400,065 um, no DRC violation. Patch size: 694 cells added, 11 removed,
none moved or resized, 1,096 nets rerouted. Mutants: 93.3% of the draw
and 75% of the control draw caught, with the seven survivors of 1.0.1
(``doc/testbench.rst``). Coverage: 99.75% of lines, 99.74% of branches.

The project's own checks on the same layout passed:

.. code-block:: text

   targets: PASS SLVT 11.6%, hold buffers 2.87%, every skew and insertion within limits
   scan-sim: PASS 16 chains, 818 bits each
   xcheck: PASS 3221 core cycles checked, 1 record, 512 beats accepted
   views: PASS LEF with 273 signal pins, 12 Liberty views within 3 ps or 1%, FF clock-to-output at most 61% of SS

Skew and insertion at SS are those of 1.0.1: core_clk 31.1 and 210.3 ps,
cap_clk 32.0 and 231.6 ps, ring_clk 24.9 and 211.3 ps. Utilization over
the L is 57.2% (1.0.1: 56.8%).
