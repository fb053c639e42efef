First sign-off checks on the routed layout
==========================================

The first routed layout without routing faults was judged with
``signoff run --only`` on the timing and layout checks. Three groups failed.

Scan shift hold
---------------

::

  fail hold/shift/SS: -0.085784 ns (at least 0),
       u_ring.update_reg[2]$_DFF_P_/QN to u_config_copy.cfg_reg[2]$_DFF_P_/D;
       551 of 12858 endpoints miss, by 29.38 ns in all

In shift every register is clocked by ``scan_clk``, so paths between the
trees are timed in one cycle, the ``ring_clk`` to ``core_clk`` copy among
them, which functional mode bounds by a maximum delay only. The flow had
repaired hold with ``scan_en`` free but with the functional clocks, which
does not see these paths. Besides, ``scan_clk`` reached the three scan muxes
over an unbuffered wire from the left edge, and the ring tree arrived about
100 ps before the core tree.

The clock step now times both modes at SS and FF together, with the shift
SDC taking over the flow's corners and the functional SDC in two scenes of
its own, and repairs setup and hold over all four. ``scan_clk`` gets a
``BUFx12`` at its pin, and buffers on the scan input of the ring mux bring
the ring tree to the others in shift only::

  cts: shift mean arrivals at SS: core_clk 339.9, cap_clk 349.8, ring_clk 240.0
  ...
  cts: shift mean arrivals at SS: core_clk 339.8, cap_clk 349.7, ring_clk 344.2
  cts: 8 scan_clk delay buffers

Electrical
----------

Seventeen clock gate SE pins on the ``scan_en`` tree had a routed slew of
332 ps against the ICG's 320 ps, and five ports met logic without a buffer
(``core_rst_n``, ``cap_rst_n`` and three ``scan_out`` pins, which the chains
reach after the flow has buffered the ports). Repair now keeps a 20% slew
and capacitance margin, and the clock step buffers every data port that
meets logic and marks the buffer dont_touch, since setup repair removes
buffers that it finds useless.

Crossings
---------

4,275 crossings between ``core_clk`` and ``cap_clk`` were unlisted, because
``related_clocks`` stood below the ``[vars]`` header of
``signoff/ratid.toml`` and so belonged to that table. It now stands at the
top level.

.. list-table::
   :header-rows: 1

   * - figure
     - first
     - second
   * - shift hold at SS (ps)
     - -85.8
     - +5.7 (worst of all modes)
   * - setup (ps)
     - +13.8
     - +28.5
   * - slew faults
     - 17
     - 0
   * - unbuffered ports
     - 5
     - 0
   * - hold buffers (share of cell area)
     - 2.4%
     - 4.8%
   * - checks passed of the 15 run
     - 11
     - 14, antenna N/A

Not run in these two: function, logic proofs, power, drop, DRC and LVS,
which the whole run in :doc:`signoff-01` covers.
