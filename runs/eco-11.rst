Functional ECO of release 1.1
=============================

The prefix floor test (``eco/ratid-1.1-rtl.patch``) was patched into the
routed 1.0.1 database that ``make`` builds, with ``make eco-gds``. The
released RTL and its flow scripts were not changed, and the 1.0.1 database
was first rebuilt from them: the same worst setup (+20.23 ps) and hold
(+3.14 ps) as the signed-off layout.

Cones
-----

Synthesis of the patched RTL gave 33,080 cells against 32,154 for the
released RTL, because the mapper restructures unchanged logic from run to
run. ``eco/cones.py`` therefore compares the two netlists by value: both
are simulated on the same 2,048 random words at every register output,
port, macro output and clock-gate output. It found 104 added registers and
6 changed ones, and no other difference:

.. code-block:: text

   eco cones: 104 registers added, 6 changed
   eco cones: changed u_decision.f15
   eco cones: changed u_decision.f30
   eco cones: changed u_result_queue.head_record[8]
   eco cones: changed u_result_queue.head_record[9]
   eco cones: changed u_result_queue.tail_record[8]
   eco cones: changed u_result_queue.tail_record[9]
   eco cones: 588 cells in the cones, 301 nets from outside them

The added registers are the 3 bits of ``floor_depth`` in the ring's update
register, the configuration copy and both contexts (12), the depth (3),
the shifted power (39), ``below`` and ``floor`` of each scorer (88), and
the decision's ``floor15`` and ``floor30`` of each set (4).
Structural comparison, tried first, flagged unchanged cones such as a
capture bank's write enable, so it was dropped.

Patch
-----

.. code-block:: text

   eco patch: plan of 588 cells, 104 added and 6 changed registers
   eco patch: 11 dead cells removed
   eco patch: 104 registers on their clock leaves, 104 linked into chains
   eco patch: 981 nets to route

The first patch, with no repair, routed clean but met setup only by
2.15 ps in the sign-off timer and by -12.6 ps in the flow's report, on the
new comparison of the 30 kHz scorer (``power_shifted[0]`` to ``below``,
a 108 ps slew at the x1 flop's output and 14 levels of logic), and left
120 slew faults on the new depth and shift nets. The patch now repairs
the new logic alone before legalizing it, at the slow corner on estimated
wires with a 30 ps margin, with every start cell and net dont_touch. The
repair inserted 3 buffers, resized 147 of the new cells and remapped one
cone (estimated worst slack +9.9 ps). The legalizer moved 179 new cells up
to 18.2 um from their ideal places, since the scorers' rows are full.
Detailed routing ended with no violation.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - goal
   * - cells added
     - 694 (586 cone cells, 104 scan flops, 3 buffers, 1 remapped gate)
     - at most 750
   * - cells removed
     - 11 (the old cones of ``f15``, ``f30`` and the record bits)
     - at most 11
   * - cells moved
     - 0
     - 0
   * - cells resized
     - 0
     - 0
   * - nets rerouted (sign-off's count)
     - 1,096
     - at most 1,200
   * - worst setup, sign-off timer, six sessions
     - +19.99 ps (1.0.1: +20.23 ps)
     -
   * - worst hold
     - +3.03 ps (1.0.1: +3.14 ps), no hold mend needed
     -
   * - flow's final report
     - +12.49 ps setup, +13.12 ps hold
     -
   * - scan chains
     - 16, 364 to 409 flops, 5,941 in all (1.0.1: 364 or 365, 5,837)
     -
   * - LEF abstract
     - byte-equal to 1.0.1's
     -

Fill cells are not counted by sign-off's ``frozen`` check: the fill taken
out for the new cells is put back by the filler placement.

The new flops join a chain right after the nearest flop of their own
clock leaf, so the scorers' chains (4 and 6) grew by 44 and 40 flops.
Shift time rises from 365 to 409 ``scan_clk`` cycles a pattern.
