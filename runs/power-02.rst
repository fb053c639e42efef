Power recovery of release 2.1
=============================

Release 2.1 is 2.0.1's function with 42 new clock gates in the RTL, a
repair that times SS and FF with no hold margin beyond the SDC's, a trim of
the hold buffers that the sign-off timer shows unneeded, and a
threshold-voltage recovery on the routed layout (``doc/plan.rst``, Power).
The figures of 2.1 below come from the build of commit d233aed: sign-off's
power check on it (``signoff run --only power``), the targets script, and
the release runs from clean checkouts of that commit and of the release
commit 6642d5d (``runs/signoff-14.rst``, ``runs/signoff-15.rst``), which
gave the same layout; 6642d5d changes only a testbench run's seed. The 2.0.1 figures are those of its rebuild (``runs/power-01.rst``).

Standard-cell power
-------------------

.. code-block:: text

   group                 2.0.1 cells   2.0.1 mW     2.1 cells   2.1 mW    change
   clock tree                    265      2.966           351    2.208    -0.758
   clock gates                    15      0.022            57    0.152    +0.130
   registers                    5962      5.222          5962    2.765    -2.457
   hold buffers                 3092      0.285          1284    0.174    -0.111
   spares                       1256      0.151          1328    0.154    +0.003
   port buffers                   28      0.002            28    0.002     0.000
   other logic                 30122      4.202         28171    3.833    -0.369
   standard cells              40740     12.850         37181    9.288    -3.562

The standard cells draw 9.288 mW against 12.850 mW, 27.7% less, and the
block as a whole 103.39 mW against 106.95 mW. The memories' 94.10 mW are
unchanged. The registers halve: 2,838 of them now stand behind the 42 new
gates, whose enables are low for most of each candidate. The clock trees
lose a quarter, since the leaf buffers behind a closed gate stop too,
although the trees now hold 86 more buffers. Other logic loses 0.37 mW,
mostly the feedback muxes of the enable-loaded registers, which went with
their enables (1,951 fewer cells).

.. code-block:: text

   unit                          2.0.1 mW    2.1 mW
   u_prefix.u_correlator30          1.666     1.305
   u_prefix.u_correlator15          1.588     1.228
   u_narrowband.u_tests             1.084     0.530
   u_narrowband.u_decimator         0.966     0.646
   u_narrowband.u_line_detector     0.769     0.413
   u_capture.u_replay               0.660     0.508
   u_prefix.u_scorer15              0.359     0.307
   u_prefix                         0.350     0.242
   u_decision                       0.203     0.069
   u_result_queue                   0.178     below 0.02

``core_clk`` takes 8.57 mW (2.0.1: 12.03 mW), ``cap_clk`` 0.29 mW and
``ring_clk`` 0.03 mW.

Leakage falls from 0.056 to 0.035 mW at TT (sign-off) and from 0.290 to
0.195 mW at SS (Liberty averages), because the recovery moved 4,181 cells
to slower flavours:

.. code-block:: text

   flavour   2.0.1 cells  2.1 cells   2.0.1 TT mW   2.1 TT mW   2.0.1 SS mW   2.1 SS mW
   RVT             27082      26820        0.0034      0.0035        0.0291      0.0295
   LVT              9017       8180        0.0094      0.0087        0.0699      0.0633
   SLVT             4641       2181        0.0434      0.0231        0.1912      0.1023

2.0.1 against 2.1
-----------------

Timing, skew, drop and wire are sign-off's figures of each release's own
layout (the 2.1 figures from a run of the timing, clock, drop and routing
checks on the d233aed build); hold-buffer area, SLVT share, skew and
insertion at SS are the targets script's.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0.1
     - 2.1
     - goal of 2.1
   * - standard-cell power on the workload at TT (estimate)
     - 12.850 mW
     - 9.288 mW (-27.7%)
     - at most 10.280 mW
   * - ``power_mw`` (estimate)
     - 106.95 mW
     - 103.39 mW
     - at most 104.38 mW
   * - hold-buffer area
     - 240.2 um2, 4.08%
     - 105.3 um2, 1.87%
     - at most 3.0%
   * - cell area
     - 5,892.7 um2
     - 5,621.1 um2
     - at most 5,892.65 um2
   * - SLVT share of cells
     - 11.4%
     - 5.9%
     - at most 11.4%
   * - setup func SS / TT / FF
     - +25.8 / +198.6 / +223.9 ps
     - +10.3 / +145.2 / +196.3 ps
     - no violation
   * - setup shift SS / TT / FF
     - +757.3 / +802.9 / +825.8 ps
     - +716.5 / +774.6 / +806.1 ps
     - no violation
   * - hold func SS / TT / FF
     - +30.9 / +21.0 / +12.7 ps
     - +17.1 / +11.6 / +7.5 ps
     - no violation
   * - hold shift SS / TT / FF
     - +30.9 / +19.6 / +5.9 ps
     - +17.1 / +11.6 / +6.4 ps
     - no violation
   * - skew at SS, core / cap / ring
     - 42.6 / 10.8 / 10.6 ps
     - 45.2 / 37.0 / 8.9 ps
     - at most 80 ps
   * - insertion at SS, core / cap / ring
     - 225.3 / 258.4 / 173.9 ps
     - 259.3 / 254.1 / 181.3 ps
     - at most 350 ps
   * - static drop VDD / VSS (estimate)
     - 1.10% / 1.52%
     - 1.06% / 1.50%
     - at most 2%
   * - leakage at TT (sign-off)
     - 0.056 mW
     - 0.035 mW
     -
   * - standard cells (taps, fill, decap excluded)
     - 40,740
     - 37,181
     -
   * - clock gates
     - 15
     - 57
     -
   * - wire
     - 322,107 um
     - 320,195 um
     -
   * - LEF abstract
     - 2.0's
     - byte-equal to 2.0's
     - unchanged

The worst setup slack of 2.1 at SS, +10.3 ps, is the recovery's bound.
The worst hold is in shift mode at FF, +6.4 ps. The skew of the
``cap_clk`` tree rose from 10.8 to 37.0 ps, within the limit; its cause
was not analysed.

Each measure
------------

The same layout before the recovery was signed off as a trial (all checks
but the views, SIGNOFF FAIL on ``rebuilt`` and ``record`` alone, because
its views were not committed yet): 9.375 mW. The recovery therefore gave
0.087 mW, 0.7% of 2.0.1's standard-cell power, against an estimate of
about half of the 0.39 mW bound. Most of the fast cells lie on paths
without the slack for a slower flavour. The measure stays for its leakage
at SS (-27%) and its SLVT share (11.4% to 5.9%), and it cost worst setup
slack, from +25.9 to +10.3 ps at SS as the ECO's timer reads it.

.. list-table::
   :header-rows: 1

   * - measure
     - planned
     - measured
   * - clock gates
     - about 3.1 mW
     - 3.37 mW on registers, clock trees, gates and other logic together,
       on the trial layout before the recovery
   * - hold buffers: repair at SS and FF, no margin, trim
     - 0.27 mW, 200 um2
     - 0.111 mW, 134.9 um2 (3,092 buffers to 1,284)
   * - threshold-voltage recovery
     - about 0.2 mW
     - 0.087 mW

Hold buffers
------------

The repair after the tree put in 2,045 buffers and the one after global
routing 1,124 more (3,169; 2.0.1: 3,092), as the gated branches add skew
between registers. The trim, in six sessions of the sign-off timer, took
1,891 of them out (145.9 um2) and routed 1,572 nets again. The hold ECO
then needed 6 delay cells on 6 pins. 1,284 buffers of 105.3 um2 remain,
1.87% of the cell area (2.0.1: 4.08%). 452 of them lie on scan links,
against 1,721 in 2.0.1; the scan stitch is 2.0's, since sign-off's timing
shows that its short links need no buffer where the repair had put one.

.. code-block:: text

   trim: 3169 hold buffers timed in six sessions
   trim: 1891 of 3169 hold buffers keep 8 ps of hold slack without them
   trim: 1891 buffers out, 145.92 um2, 1572 nets to route again
   eco: round 1: 6 pins under the 3 ps margin, 4 under zero, 0 output ports failing, worst setup 25.91 ps, worst hold -7.04 ps
   eco: 6 delay cells on 6 pins, 0.35 um2
   eco: round 2: 0 pins under the 3 ps margin, 0 under zero, 0 output ports failing, worst setup 25.91 ps, worst hold 3.53 ps
   eco: recovery keeps 4181 of 4299 chosen changes, 118 refused
   eco: after recovery worst setup 10.32 ps, worst hold 6.35 ps, 0 pins under zero

Runs that failed
----------------

* The trim on the routed 2.0.1 database (a copy of
  ``5_route_before_eco.odb``, before the ECO) first stopped on a
  ``dont_touch`` port buffer, then took 2,155 of 3,091 buffers out; the
  hold ECO then needed one delay cell. This is the count in the plan.
* On the first 2.1 layout the trim took out a buffer that drove two bin
  memories' ``wdata_in[56]`` from a full adder's sum output. The adder then
  drove the memories' wire itself, and func SS setup fell to -201.4 ps on
  four memory pins. A buffer that drives a memory pin now stays, and so
  does one with less than 60 ps of setup slack at SS.
* The first recovery moved the clock muxes and the memories' clock
  buffers with the rest: they have a setup slack in OpenSTA too. Hold in
  shift mode fell to -14.2 ps at SS on 318 pins. Cells of the clock
  networks, the gates' enable logic among them, now stay.
* The second recovery chose 4,299 changes whose paths kept 10 ps in the
  session that chose them, but the changed layout read -4.5 ps at SS on
  ``u_prefix.u_correlator30.four_real[17]``: cells swapped inside a session
  read up to 17 ps faster than the same cells in the layout. The six
  sessions now time the changed layout itself, and 118 changes on paths
  under 10 ps went back.

Mutants
-------

Sign-off's mutant draw on the gated RTL leaves 7, 16, 90, 94, 96, 103 and
109, all argued in ``doc/testbench.rst``. Number 98 survives in some runs
(a bench run of the merged RTL, the record run of 6642d5d) and is set
aside by sign-off's rule and redrawn in others (the release runs, CI):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 378 s
   note: survivor 94 (control): rtl/ratid_line_detector.v:202: 'step < 4'd14' stuck at 1, in the logic of u_narrowband.u_line_detector.reference_update
   note: survivor 109 (control): rtl/ratid_narrowband_tests.v:224: u_capture.u_buffer.core_rst stuck at 0 as the condition of 'if (core_rst) begin', in the logic of u_narrowband.u_tests.step

Pictures
--------

``runs/gates-21.png`` shows the 42 new gates and their 2,838 registers on
the routed outline, with the memories; every other cell and all wires are
left out. ``runs/routed.png`` is the routed layout of 2.1.
