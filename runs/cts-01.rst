Clock trees and the memory clocks
=================================

The first clock trees were built on the placement of ``runs/placed-01``
with LVT buffers, clock wires priced as M5 and a skew bound of 50 ps. The
28 memory clock pins were taken off the clock before the tree and joined
afterwards to the input net of the nearest leaf buffer.

Memory pins on leaf inputs
--------------------------

After repair the ``core_clk`` registers arrived between 241 and 470 ps at
SS, although the tree builder had reported 73 ps between them. The late
end sat behind one net::

     21  161.6  127.3   48.0  285.3 ^ clkbuf_5_6__f__06908_/Y (BUFx16f_ASAP7_75t_L)
     12    7.2   37.2  126.0  411.3 ^ clkbuf_leaf_140__06908_/Y (BUFx4_ASAP7_75t_L)

Several capture banks had found their nearest leaf buffer on the same net,
and their 25 fF pins and long branches took its slew to 127 ps, which
delayed every leaf below it by 80 to 120 ps. The memories' own advance on
the registers ranged from -87 to +41 ps. Hold repair then needed about 5,000
buffers, most of them at the capture banks' data inputs and at SI pins.

Each memory now gets a ``BUFx8`` of its own beside its clock pins. Its
input joins the tree net whose FF arrival, plus the buffer's measured
delay, puts the memory at the early edge of the registers. A long branch
high in the tree is priced at 0.2 ps/um, so that no upper net is loaded
far from its cells.

``cap_clk`` to ``core_clk``
---------------------------

The ``cap_clk`` tree came out 57 to 81 ps ahead of ``core_clk`` at SS,
which turned every FIFO path from ``cap_clk`` into ``core_clk`` into a hold
fix. ``flow/cts_post.tcl`` now adds LVT buffers between the ``cap_clk`` mux
and its tree until the means are within half a buffer::

  cts: cap_clk arrives 72.9 ps before core_clk at SS
  cts: cap_clk arrives 57.9 ps before core_clk at SS
  cts: cap_clk arrives 33.7 ps before core_clk at SS
  cts: cap_clk arrives 9.6 ps before core_clk at SS

.. list-table::
   :header-rows: 1

   * - figure
     - leaf inputs
     - own buffers, cap delayed
   * - ``core_clk`` mean arrival at SS (ps)
     - 308
     - 300
   * - ``cap_clk`` mean arrival at SS (ps)
     - 227
     - 290
   * - hold buffers after the tree
     - 4,992
     - 296 to 433
   * - worst setup / hold after repair (ps)
     - +0.1 / +8.1
     - +17.8 / +8.7

The advance of 40 ps on the registers' mean that the first version of the
memory buffers aimed at was too much. With the memories counted among the
sinks, the ``core_clk`` spread reached 113 ps at SS (the earliest capture
bank 95 ps ahead of the mean). Aiming at the registers' early edge brought it
to 51 ps, with about 5 ps of advance left on the mean and the memory hold
repaired by buffers, as the plan's hold budget expects.

Not checked here: the skew and insertion figures are from placement
estimates. The routed figures are in :doc:`route-01` and
:doc:`signoff-01`.
