Release 2.1 at 1,228.8 MHz
==========================

Release 2.1's RTL was synthesized and laid out with the faster grade's
constraints (``constraints/ratid_func_1228.sdc``: ``core_clk`` 813.8 ps,
``cap_clk`` 3,255.2 ps with 91.1 ps of setup uncertainty), with scan flops,
clock gates, 5% OCV and the uncertainties in. The build is ``make gds
BUILD=build/m21`` on commit 156ded5, whose RTL is 2.1's. Timing by path
group comes from ``flow/report_groups.tcl`` at SS in functional mode, first
on the global placement (ideal clocks, placement parasitics, no sizing yet)
and then on the database after the clock tree and the flow's repair.

Synthesis gives 31,687 cells, 5,955 of them registers, and estimates that
the clock is met with 3 ps to spare.

Global placement
----------------

The placement misses by 195.9 ps (TNS -6,260 ps, 107 endpoints). Groups as
in ``runs/signoff-04.rst``, with the decision, the narrowband tests, the
capture FIFO's scan link and the ports added:

.. code-block:: text

   group                   worst (ps)  missing  within 50  depth  cells L/R/SL  memory pin
   decision (best score)       -195.9        6          1     11  0/11/0        no
   30 kHz scorer               -176.6        8         26     13  6/4/3         no
   15 kHz scorer               -139.9       17         26     19  12/1/6        no
   narrowband tests            -101.7       16         16     18  3/1/14        no
   30 kHz correlator           -100.2       17         43     19  7/3/9         no
   capture FIFO (scan link)     -99.3        1          0      0  0/0/0         no
   15 kHz correlator            -92.2       11         40     23  6/0/17        no
   scan outputs                 -89.3        3          1      0  0/0/0         no
   decimator (pending1)         -47.7       20         48     18  4/0/14        no
   line detector                -22.9        8         25     22  11/0/11       no
   bin memory inputs            +48.5        0          1     17  5/0/12        ends at wdata_in[41]
   capture memory inputs       none within 50 ps

Depth counts the cells between the launching and capturing registers.
The worst paths are:

* decision: ``weights`` to ``best_score``, the three-term GSM sum (a chain
  of seven full adders) and the rank muxes in one cycle;
* 30 kHz scorer: ``real_hl`` to ``power``, the four-term sum of the byte
  products;
* 15 kHz scorer: ``leave_word`` to ``sum_real``, the window's
  add-and-subtract loop with the narrowing mux;
* narrowband tests: ``aq_sum`` to itself, the 30-bit accumulator with its
  clear mux;
* correlators: ``near_square`` to ``four_energy``, the adder tree of the
  eight squares followed by the four-sample add;
* decimator: ``in_samples`` to ``part[].pending1``, the polyphase sum.

No group starts or ends at a memory pin, and the bin memories' write data
keeps 48.5 ps. The scan link into the capture FIFO (a lockup latch that
opens on the falling ``core_clk`` edge and feeds a ``cap_clk`` flop, so it
gets half a ``core_clk`` period less the ``cap_clk`` uncertainty) and the
scan outputs miss only because no cell is sized yet. In every group the
first register (``SDFHx1``) takes 260 to 330 ps to drive its unbuffered
load, which the repair takes out.

After the clock tree and repair
-------------------------------

The flow's repair closes every group, leaning on SLVT cells:

.. code-block:: text

   group                   worst (ps)  within 50  depth  cells L/R/SL
   line detector                +15.9         30     22  7/0/15
   decimator                    +17.9         59     19  10/0/9
   30 kHz scorer                +19.6         32     19  7/3/9
   15 kHz scorer                +21.0         24     25  13/0/12
   15 kHz correlator            +22.4         31     14  9/0/5
   narrowband tests             +24.3         22     27  2/0/25
   30 kHz correlator            +24.8         40     17  9/0/8
   other (res_ready)            +27.9         52      8  1/3/4
   capture memory inputs        +43.7          3      8  0/7/1

The 30 kHz scorer's worst path has moved to the threshold product
(``threshold`` to ``scaled_low``, an 8 x 16 multiply), and the 15 kHz
scorer's to the byte products into ``power``.

Routed
------

The routed layout keeps +26.3 ps of setup after the hold ECO and +10.4 ps
after the threshold-voltage recovery, whose floor is 10 ps. Hold is
+1.5 ps (the ECO's own timer). The targets script on it:

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1 at 1,105.92 MHz
     - 2.1 RTL at 1,228.8 MHz
   * - cell area
     - 5,621.1 um2
     - 5,708.8 um2
   * - SLVT share
     - 5.9%
     - 11.7% (4,426 cells)
   * - hold buffers
     - 1.87%
     - 1.52% (1,071 cells)
   * - skew / insertion at SS, core
     - 45.2 / 259.3 ps
     - 40.3 / 252.5 ps
   * - skew / insertion at SS, cap
     - 37.0 / 254.1 ps
     - 16.0 / 261.0 ps
   * - skew / insertion at SS, ring
     - 8.9 / 181.3 ps
     - 19.6 / 195.6 ps

The flow alone reaches the grade on 2.1's RTL, with 10 ps of margin that
the recovery leaves, twice 2.1's SLVT share and 1.6% more area. The RTL
changes of release 3.0 (``doc/plan.rst``, Speed grade) take the deepest
sums and compares out of single cycles, so that the margin does not rest on
SLVT cells and the placement's raw timing comes within 5% of the period.

Not checked
-----------

The figures of the routed layout come from the flow's ECO timer and the
targets script, not from a sign-off run. The placed figures vary from one
placement to the next by tens of ps on paths that start at an unsized
register.
