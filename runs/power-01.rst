Power breakdown of release 2.0.1
================================

Release 2.0.1 was rebuilt from its commit 37d3a16 in a clean clone with
``build`` empty, by ``make eco-signoff`` (the 2.0 layout, the metal-only
ECO, the 2.0.1 views and both sign-off runs of ``signoff/ratid_201.toml``).
The record run gave every figure of the signing run
(``runs/signoff-12.rst``) to the reported digit: setup +25.8 ps, hold
+5.9 ps, 5,892.7 um2 of cells, 322,107 um of wire, 106.95 mW. Its verdict
is SIGNOFF FAIL with 29 items passed and one failed, ``lock``, because the
lock now holds release 2.0.1's testbench while that commit's ``tb/`` is
2.0's:

.. code-block:: text

   SIGNOFF FAIL ratid_201 (not signed off): 29 passed; failed: lock; not applicable: antenna, levels, faults, record

The breakdown below is ``make power-breakdown`` on that run's
``power/instances.tsv`` (the workload at TT, 23,837 ns) and its final
netlist. ``scripts/power_breakdown.py`` sorts each standard cell by kind
(from its name and master), by clock domain (for registers, gates and
clock cells the functional clock traced to their clock pin, for other
cells the domain of the first registers that they feed) and by unit (the
unit of those registers). It fails on a line of the power table that it
cannot read, and was seen to do so on a copy with one column cut.

What the figures hold
---------------------

.. code-block:: text

   power_mw 106.952   macro_power_mw 94.102   internal 90.938   switching 5.397   leakage 2.376
   clock 2.988   sequential 5.372   combinational 4.490   (mW)

``macro_power_mw`` is the 18 memories: 85.862 mW from their own Liberty
views, which draw 1.345 pJ on every edge of each clock pin, plus the
locked top-up of 1.03 mW on each of the eight ``fakeram_256x64``
(8.24 mW). The standard cells draw the rest, **12.850 mW**, which is the
figure of release 2.1 (``power_mw - macro_power_mw`` in
``signoff/ratid.toml``).

By kind of cell
---------------

.. code-block:: text

   group                cells   area um2  internal switching   leakage  total mW  share
   clock tree             265       68.5     1.073     1.892     0.001     2.966  23.1%
   clock gates             15       10.5     0.015     0.006     0.001     0.022   0.2%
   registers             5962     2177.7     4.828     0.381     0.014     5.222  40.6%
   hold buffers          3092      240.2     0.163     0.122     0.000     0.285   2.2%
   spares                1256      162.5     0.150     0.000     0.001     0.151   1.2%
   port buffers            28        2.4     0.000     0.001     0.000     0.002   0.0%
   other logic          30122     3230.9     1.308     2.856     0.039     4.202  32.7%
   standard cells       40740     5892.7     7.537     5.257     0.056    12.850

The registers are the largest group. A register that loads on an enable
but is clocked on every edge, such as a decision weight, draws 1.29 to
1.34 uW of internal power with no switching at all: its clock alone. The
clock tree's switching (1.89 mW) is mostly its leaf nets and the
registers' clock pins. Together they are 8.19 mW, 64% of the standard
cells.

By clock domain and unit
------------------------

``core_clk`` takes 12.03 mW (93.6%), ``cap_clk`` 0.31 mW and ``ring_clk``
0.03 mW; 0.49 mW is in cells that reach no register (ties, the paths to
the output ports). The largest units:

.. code-block:: text

   unit                            cells   area um2  total mW  share
   clock tree                        265       68.5     2.966  23.1%
   u_prefix.u_correlator30          4407      651.4     1.666  13.0%
   u_prefix.u_correlator15          4452      660.1     1.588  12.4%
   u_narrowband.u_tests             4303      602.2     1.084   8.4%
   u_narrowband.u_decimator         2577      340.3     0.966   7.5%
   u_narrowband.u_line_detector     3363      450.0     0.769   6.0%
   u_capture.u_buffer               1784      218.6     0.745   5.8%
   u_capture.u_replay               1101      178.4     0.660   5.1%
   u_prefix.u_bin_memory            1502      119.5     0.480   3.7%
   u_prefix.u_scorer15              4459      663.8     0.359   2.8%
   u_prefix                          797      110.2     0.350   2.7%

The correlators' registers alone draw 1.72 mW: their 1,020 pipeline
registers take every edge, although ``rep_valid`` is high for 1,024 of
each candidate's 2,048 cycles. The narrowband unit's 1,092 registers that
load on an enable draw 1.65 mW. The scorers, the ring and the
configuration copies, whose registers stand behind gates already, draw
little for their size.

Leakage
-------

.. code-block:: text

   flavour    cells  sign-off TT mW  Liberty TT mW  Liberty SS mW
   RVT        27082          0.0034         0.0021         0.0291
   LVT         9017          0.0094         0.0072         0.0699
   SLVT        4641          0.0434         0.0314         0.1912
   all        40740          0.0562         0.0407         0.2902

The Liberty columns average each cell's leakage states; sign-off's
column weighs them by the workload's states. Leakage is 0.4% of the
standard-cell power at TT. Every LVT and SLVT cell outside the clock trees
(12,276) made RVT in sign-off's own power session of this layout gave
12.462 mW against 12.850 mW: 0.279 mW of internal power, 0.061 mW of
switching and 0.048 mW of leakage. That is the bound of a
threshold-voltage recovery, before any timing limit.

Hold buffers
------------

1,721 of the 3,092 hold buffers drive a scan input, 407 a register's D
and three a memory pin. ``scripts/eco.sh`` with the trim of release 2.1
was run on a copy of this layout's routed database before its hold ECO
(``5_route_before_eco.odb``). Its six sessions gave each buffer's worst
hold slack and delay, and judged from each chain's driver down, 2,155 of
3,091 buffers (163.0 um2) keep at least 8 ps of hold slack in every
session without them. Removing them and routing the 1,924 changed nets
took 14 s of detailed routing.

Largest groups, and what 2.1 does
---------------------------------

* Registers clocked on every edge: 5.22 mW. Clock gates on the groups
  that load on an enable or whose value is read only under their valid
  (``doc/plan.rst``, Power).
* Clock tree: 2.97 mW, of which the leaves behind new gates stop with
  their registers.
* Other logic: 4.20 mW, partly the feedback muxes of enable-loaded
  registers, which gating removes.
* Hold buffers: 0.29 mW and 240.2 um2 (4.08%), mostly unneeded in the
  sign-off timer.
* Threshold-voltage recovery: at most 0.39 mW.
* Spares: 0.15 mW, kept on free clocks for later fixes.
