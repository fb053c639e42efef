Trials of release 3.0 at 1,228.8 MHz
====================================

Four routed trials took the plan's stages (``doc/plan.rst``, Speed grade)
into the layout, each built with ``make gds`` to the routed database and
judged by the ECO's six timing sessions, the targets script and, for the
third, a whole sign-off run at the grade (``signoff run
signoff/ratid_1228.toml -D build=p3``). The fourth is the layout of
release 3.0.

.. list-table::
   :header-rows: 1

   * - trial
     - stages
     - setup after the recovery (ps)
     - hold (ps)
     - cell area (um2)
     - SLVT
     - result
   * - 2.1's RTL (runs/grade-01.rst)
     - none
     - +10.4
     - +1.5
     - 5,708.8
     - 11.7%
     - meets timing on SLVT cells
   * - p2 (commit 7185fac)
     - decision, scorers' sum parts and threshold products
     - -25.1
     - +4.7
     - not reached
     - not reached
     - ``res_ready`` to the head record misses
   * - p3 (commit 8dc7cdc)
     - p2's, correlators' pair sums, decimator taps, split AQ sum, result
       queue
     - +10.1 (sign-off)
     - +4.9 (sign-off)
     - 6,216.8
     - 9.0%
     - misses the area goal (6,050) and ``power_mw`` by 0.02 mW
   * - p4
     - p3's less the correlators' pair sums and the threshold products
     - +7.3
     - +3.4
     - 5,900.2
     - 9.2%
     - meets every goal
   * - p5 (commit 54ebec2)
     - p3's less the correlators' pair sums and the scorers' sum parts
     - +10.0
     - +3.2
     - 5,857.8
     - 9.2%
     - meets every goal; taken

The result queue
----------------

On p2, 21 endpoints of the head record missed by up to 28.3 ps at SS:

.. code-block:: text

   Startpoint: res_ready (input port clocked by core_clk)
   Endpoint: u_result_queue.head_record[45]$_DFFE_PP_
                         310.6  310.6   clock network delay (propagated)
                         400.0  710.6 v input external delay
        3    3.8   23.0   50.3  769.5 v hold5181/Y (BUFx4_ASAP7_75t_R)
       42   31.3  177.2   78.3  863.9 ^ _38823_/Y (AO21x2_ASAP7_75t_SL)
       13    9.6   39.0   77.6  985.6 v hold5864/Y (BUFx4_ASAP7_75t_R)
                         249.8 1063.6   clock network delay (propagated)
                               -29.5   slack (VIOLATED)

The port's budget counts from the mean clock arrival, which lies 61 ps
after the head register's. Two hold buffers from the clock-tree stage
stood on the path, though the path keeps +45 ps of hold at FF without
need of them, because the trim keeps every buffer with less than 60 ps of
setup slack. The enable tree also drove the 64 tail flops. Commit 8dc7cdc
loads the tail on every push, so that ``res_ready`` reaches only the head,
and lets the trim take a buffer whose path already misses setup. On p3 the
path keeps +21.1 ps after the clock tree, and on p5 +5.3 ps.

Area
----

With every stage in (p3) the cells grew by 508 um2 over 2.1's RTL at the
grade, against 220 um2 estimated: 737 more scan flops (286 um2, against
600 estimated), 93 um2 of other logic, 55 um2 of buffers and 22 um2 of hold
buffers. The sign-off run of p3 passed every check but the goals:

.. code-block:: text

   FAIL  goals        5 of 7 items passed
           fail power_mw: 115.42 (at most 115.4)
           fail cell_area_um2: 6216.8 (at most 6050)
   figures: bench_latency_cycles=1082 cell_area_um2=6216.8 power_mw=115.42
     setup_slack_ns=0.010101 hold_slack_ns=0.004942 standard_cell_power_mw=11.194

The stages were then weighed by their cost: the correlators' pair sums take
241 flops, the scorers' sum parts 196 and the threshold products 194. All
three groups close after the clock tree without their stage (runs/grade-01.rst),
so p4 and p5 each drop the pair sums and one scorer stage. p5 keeps the
threshold products, whose multiply was the scorers' worst path after the
repair, and meets every goal with the most setup slack.

Timing before the detailed route
--------------------------------

The plan judges the sized detailed placement (``flow/report_groups.tcl``
with ``GROUPS_STAGE=resized``) against 5% of the period, -40.7 ps:

.. code-block:: text

   group                   2.1's RTL   p3       p5       p5 after the clock tree
   30 kHz correlator         -99.3    -54.1    -43.6    +19.6
   15 kHz correlator         -88.9    +17.9    -11.3    +15.5
   30 kHz scorer              +5.0    +29.4     +7.8    +17.2
   15 kHz scorer             -16.1    +13.4     -1.2    +20.8
   decision                  +20.9    none     +44.9    none within 50 ps
   narrowband tests           -2.8     -8.5     +1.1    +20.9
   decimator                 -44.0    -48.4    -34.2    +18.0
   line detector             -13.6     -1.8     -3.9    +15.3
   capture FIFO (scan link)   +2.8    -38.4    -45.4    +35.2
   res_ready (other)          none     none     none     +5.3

p5 misses the gate by 4.7 ps at the scan link into the capture FIFO, whose
lockup latch is not yet sized, and by 2.9 ps at the 30 kHz correlator's
product stage (``rep_s0`` to ``real_a``), which no stage of the plan
touches. After the clock tree and repair no path misses. The placed figures
move by tens of ps between trials on the same paths.

Recovery
--------

On p3 the recovery moved 7,210 cells to slower flavours. Sign-off's TT
parasitics and workload activity, applied to the layouts before and after
it in OpenSTA, give 11.44 and 11.19 mW of standard cells: it saves 0.25 mW,
2.2%, which pays the plan's bar of 1% (0.11 mW), and halves the leakage at
TT (0.10 to 0.06 mW). It stays.

Not checked
-----------

p2, p4 and p5 were judged by the ECO's timer and the targets script, not by
sign-off. p4 and p5 ran at seven layout threads; the release build runs at
eight and is judged in ``runs/signoff-16.rst``.
