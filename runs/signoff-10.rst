Sign-off of release 2.0 (run 10)
================================

``make signoff`` on a clean checkout of commit 2ca84ee, with ``build``
empty, built the layout from synthesis to GDS and the views, then ran
``signoff run signoff/ratid.toml --record -j 8 --out build/signoff/record``
(13 minutes). SIGNOFF PASS: 29 checks passed, and frozen, antenna, levels,
faults and record had nothing to judge. The run wrote the ``ratid`` row of
``runs/signoff.csv``.

.. code-block:: text

   PASS  rebuilt      13 of 13 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 115 s
   PASS  lvs          7 of 7 items passed, 127 s
   PASS  electrical   13 of 13 items passed, 132 s
   PASS  slack        42 of 42 items passed, 132 s
   PASS  bench        18 of 18 items passed, 235 s
   PASS  power        6 of 6 items passed, 367 s
   PASS  ir           2 of 2 items passed, 479 s
   PASS  gatesim      24 of 24 items passed, 600 s
   PASS  rtl          7 of 7 items passed, 602 s
   PASS  drc          3 of 3 items passed, 657 s
   PASS  mutants      2 of 2 items passed, 766 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ratid: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Worst slack in ps, release 2.0 against release 1.1 (run 7)
   :header-rows: 1

   * - mode and corner
     - setup 2.0
     - hold 2.0
     - setup 1.1
     - hold 1.1
   * - func SS
     - +25.8
     - +30.9
     - +20.0
     - +26.9
   * - func TT
     - +198.6
     - +21.0
     - +225.0
     - +20.4
   * - func FF
     - +223.9
     - +12.7
     - +278.9
     - +13.3
   * - shift SS
     - +4,307.2
     - +30.9
     - +4,296.7
     - +10.4
   * - shift TT
     - +4,447.3
     - +19.6
     - +4,431.8
     - +5.6
   * - shift FF
     - +4,523.0
     - +5.9
     - +4,508.6
     - +3.0

The worst setup path at func SS runs inside the 30 kHz scorer
(``leave_word[42]`` to ``sum_energy[22]``). At func TT and FF the worst
setup is a scan link, ``scan_lockup_0_0`` to the cap reset synchronizer's
scan input, which the functional constraints time at the core period;
it is worse than 1.1's worst there (``res_ready`` into the result queue)
because the stitch now orders the chains differently. The worst hold is
``cap_data[79]`` into the crossing FIFO at shift FF, as in 1.1.

.. list-table:: Other figures against release 1.1
   :header-rows: 1

   * - figure
     - 1.1
     - 2.0
   * - drop VDD and VSS (estimate)
     - 1.07%, 1.52%
     - 1.10%, 1.52%
   * - power on the workload at TT (estimate)
     - 106.9 mW
     - 107.0 mW
   * - SLVT share of cells
     - 11.6%
     - 11.4%
   * - hold buffers
     - 2.87%
     - 4.08%
   * - skew at SS, core, cap, ring
     - 31.1, 32.0, 24.9 ps
     - 42.6, 10.8, 10.6 ps
   * - insertion at SS, core, cap, ring
     - 210.3, 231.6, 211.3 ps
     - 225.3, 258.4, 173.9 ps
   * - placed standard cells
     - 38,327
     - 40,740
   * - cell area
     - 5,658.4 um2
     - 5,892.7 um2
   * - utilization of the L, routed
     - 57.2%
     - 58.1%
   * - wire
     - 400,065 um
     - 322,090 um

Where 2.0 is worse: hold buffers (shorter scan links between neighbours
leave more shift paths under the hold margin), the ``core_clk`` skew and
insertion (set by the earliest register and the latest memory clock pin,
a bin memory's read clock at 225.3 ps), the ``cap_clk`` insertion (its
delay toward ``core_clk`` ended 45.6 ps after ``core_clk``'s register
mean once routed, against 31.9 ps in 1.0.1) and the func TT and FF setup
above. Every figure is inside its limit. Cells and area grow by the 1,256
spares (162.5 um2) and about 1,000 hold buffers. Skew and insertion come
from ``make targets``, the rest from this run.

Mutants: 93.3% of the draw and 80% of the control draw caught. The
survivors are numbers 7, 18, 90, 97, 100 and 108 of 1.1's list; number
102 was set aside by sign-off's rule (a change of scan mode only) and
redrawn. Coverage: 99.75% of lines, 99.74% of branches (the two lines
not covered are ``rtl/ratid_decision.v`` 113 and 114, as in 1.1).
