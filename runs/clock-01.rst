Clock arrivals of releases 2.0.1 and 2.1
========================================

The targets script put the ``cap_clk`` skew of release 2.1 at 37.0 ps at
SS, against 10.8 ps in release 2.0.1. ``flow/report_clock_arrivals.tcl``
was written to find out why. It reads a routed DEF with an SPEF and an SDC,
as the sign-off timer loads a layout, and reports the spread of each domain
with the clock path of its 10 latest and 10 earliest registers, the
registers behind each clock gate, and the difference between capture and
launch clock latency for every register pair between ``core_clk`` and
``cap_clk``. You run it from the repository root:

.. code-block:: text

   ARRIVALS_DEF=6_final.def ARRIVALS_SPEF=SS.spef ARRIVALS_SDC=constraints/ratid_func.sdc \
     ARRIVALS_REPORT=arrivals.txt openroad -exit -no_init -threads 2 flow/report_clock_arrivals.tcl

It was run at 1,105.92 MHz on the routed DEF of the 2.1 build with the SS
SPEF of its release run, and on the DEF and SS SPEF that the sign-off
timer read in the 2.0.1 ECO release run. Each run took about 90 s. With a
missing SPEF it stops at once:

.. code-block:: text

   arrivals: FAIL ARRIVALS_SPEF: cannot read build/clock/missing.spef

Cause
-----

The tree did not change much. The rise is in the targets script's figure,
which counts no wire at all. Its SS session calls ``extract_parasitics``
on the routed layout, but the result never reaches the timer. A session
that reads no parasitics at all gives every skew and insertion figure of
both releases to 0.1 ps. With sign-off's SPEF the ``cap_clk`` spread is
11.8 ps in 2.0.1 and 13.5 ps in 2.1. The same extraction written with
``write_spef`` and read back gives 12.2 and 13.1 ps.

Without wires, a branch that reaches its registers through a long net comes
out early. In 2.1 the reset synchronizers of ``u_clocking``
(``u_core_rst_cap_sync``, ``u_cap_rst_sync``, ``u_capture_rst_cap_sync``)
hang on ``clkbuf_2_0__f__08744_``, a ``BUFx16f`` whose net runs 199 um
(29.1 fF) to four leaf buffers with one to three registers each. The tree
builder balanced that wire against the gated branches, where an
``ICGx8DC`` and a ``BUFx16f`` leaf drive 25 to 34 FIFO registers. With
pin loads alone, ``u_core_rst_cap_sync.rst_q`` arrives at 217.1 ps, 29 ps
ahead of the mean of 245.9 ps, and the latest registers
(``u_capture.u_ingest.beat_count``, ``cap_ready``, ``discard``) at
254.1 ps. In 2.0.1 the same synchronizers sat one buffer level deeper
(``clkbuf_2_0_0__08594_``, a 91 um net, then ``clkbuf_3_0__f__08594_``
and three ``BUFx4`` leaves), so less of their delay was wire. The five
``cap_clk`` gates are the same in both releases. The 42 new gates of 2.1
are all on ``core_clk``.

With the routed wires, the 2.1 spread runs from ``u_cap_rst_sync.rst_q``
(283.6 ps, behind ``clkbuf_leaf_4__08744_``) to the spare flops
``spare_fifon1_SDFHx1_0`` and ``_1`` (297.1 ps), which a ``BUFx4`` leaf
drives from the end of the 85 um net of ``clkbuf_leaf_6__08744_``:

.. code-block:: text

   domain     registers  earliest    latest      mean      skew
   core_clk        5113     281.6     318.3     293.8      36.6
   cap_clk          578     283.6     297.1     286.8      13.5
   ring_clk         398     259.1     270.6     261.6      11.4

   cap_clk by clock gate
     registers  earliest    latest      mean  gate
            34     283.6     297.1     290.9  ungated
            32     288.1     289.5     288.7  u_capture.u_ingest.u_header_gate.u_icg
           128     286.2     288.3     287.4  u_capture.u_fifo.g_entry[0].u_gate.u_icg
           128     284.3     286.3     285.8  u_capture.u_fifo.g_entry[3].u_gate.u_icg

Figures
-------

Skew and insertion are the latest rising arrival at the register clock pins
at SS with the derates removed, memories left out. The crossing figures are
capture less launch latency over every register pair with a timed path,
with the SDC's 5% derates, as sign-off times them.

.. list-table::
   :header-rows: 1

   * - figure at SS
     - 2.0.1
     - 2.1
   * - skew core / cap / ring, targets script (no wires)
     - 42.6 / 10.9 / 10.6 ps
     - 45.2 / 37.1 / 8.9 ps
   * - insertion core / cap / ring, targets script (no wires)
     - 225.3 / 258.4 / 173.9 ps
     - 259.3 / 254.1 / 181.3 ps
   * - skew core / cap / ring, sign-off SPEF
     - 22.4 / 11.8 / 8.3 ps
     - 36.6 / 13.5 / 11.4 ps
   * - insertion core / cap / ring, sign-off SPEF
     - 283.6 / 298.8 / 252.4 ps
     - 318.3 / 297.1 / 270.6 ps
   * - mean arrival core / cap, sign-off SPEF
     - 271.1 / 289.2 ps
     - 293.8 / 286.8 ps
   * - ``cap_clk`` to ``core_clk``, setup (4,248 pairs)
     - -96.9 to -57.2 ps, mean -67.4
     - -105.3 to -38.4 ps, mean -46.0
   * - ``cap_clk`` to ``core_clk``, hold (4,248 pairs)
     - -13.6 to +31.4 ps, mean +22.0
     - -18.7 to +58.4 ps, mean +47.8
   * - ``core_clk`` to ``cap_clk``, hold (6 pairs)
     - +48.7 to +65.4 ps, mean +55.0
     - -0.8 to +39.0 ps, mean +31.3
   * - worst ``cap_clk`` to ``core_clk`` hold slack
     - +102.6 ps
     - +79.2 ps

The crossing did move. The ``core_clk`` tree of 2.1, built around 51
gates, arrives 22.7 ps later on the mean, while ``cap_clk`` moved by
-2.4 ps. ``core_clk`` now arrives 7.0 ps after ``cap_clk`` where it
arrived 18.1 ps before it. The ``cap_clk`` to ``core_clk`` pairs gained
21 ps (setup) and 26 ps (hold) on the mean, which helps setup and costs
hold. The worst hold
paths are ``u_capture.u_ingest.header`` into ``u_capture.u_buffer``:

.. code-block:: text

   cap_clk to core_clk, hold: worst 10 endpoints (slack, launch, capture, difference in ps)
        79.2   259.9   307.7    47.8  u_capture.u_ingest.header[1]$_DFF_P_/QN -> u_capture.u_buffer.g_set[0].header[1]$_DFF_P_/D
        79.4   259.9   307.6    47.7  u_capture.u_ingest.header[1]$_DFF_P_/QN -> u_capture.u_buffer.g_set[1].header[1]$_DFF_P_/D

Only three endpoints are timed from ``core_clk`` into ``cap_clk``, two of
them scan links from lockup latches.

What could be done
------------------

The ``cap_clk`` tree needs no change. Its routed spread is 13.5 ps, 1.7 ps
over 2.0.1. What needs mending is the targets script, which should read
sign-off's SPEF or read back what it extracts, so that its skew and
insertion targets measure the routed wires.

If the spread is to come down further, ``flow/cts_post.tcl`` could resize
``clkbuf_leaf_10__08744_`` or move the two spare flops to a nearer leaf,
which would take about 4 ps off the late end. The tree builder prices the
wires, so it already balances the branch to the synchronizers. The ``cap_clk`` delay buffers of
``flow/cts_post.tcl`` match the two means at placement. If 2.0.1's hold
margin on the crossing is wanted back, one more ``BUFx4`` there would put
``cap_clk`` about 25 ps later. That was not tried.

Not checked
-----------

TT and FF, shift mode and the 1,228.8 MHz constraints were not run. The
targets script's TT and FF figures take the same path, so they are probably
wire-less too, but that was not checked. The script reads the platform's
SEQ Liberty. Sign-off's own copy drops the ``when`` condition of the clock
gates' falling arc, which no rising arrival uses. The 2.0.1 layout is the
rebuild that sign-off timed, and its no-wire ``cap_clk`` skew came out
10.9 ps against the 10.8 ps on record. Nothing in the flow was changed.
