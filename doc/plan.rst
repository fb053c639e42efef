RAT identification engine
=========================

The engine names the radio access technology of one candidate carrier for
each capture taken during power-up search. A capture of 4,096 complex samples
at 15.36 Msps arrives on the capture port at up to one beat of eight samples
per ``cap_clk`` cycle. The engine stores it in one of two sets of capture
banks, replays it on ``core_clk`` through the detectors, folds the prefix
correlations into timing bins in the bin memories, scores them and sends one
64-bit record. The ports, record and configuration are in
:doc:`interface`, and the arithmetic in :doc:`algorithms`.

The sustained rate is one candidate per 2,048 ``core_clk`` cycles, 540,000
per second. This equals the capture port at full rate, since 512 ``cap_clk``
cycles are 2,048 ``core_clk`` cycles. The engine is built with four
correlator lanes, so the replay of one capture takes 1,024 cycles. At full
port rate the detectors work half of the time, ``cap_ready`` never falls,
and a record leaves about 1,080 cycles after its capture's last beat.

The block is one flat level, ``ratid``. Its sign-off configuration is
``signoff/ratid.toml`` with the specification's limits in
``signoff/ratid.limits.toml``. The modes are ``func`` and ``shift``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - period
     - domain
   * - ``core_clk``
     - 1,105.92 MHz (72 x 15.36 MHz)
     - 904.2 ps
     - replay, detectors, memories, scorer, decision, result port
   * - ``cap_clk``
     - 276.48 MHz, 1:4 with ``core_clk``, edges aligned at the pins
     - 3,616.8 ps
     - capture port, ingest and the write side of the crossing FIFO
   * - ``ring_clk``
     - 50 MHz, asynchronous
     - 20 ns
     - configuration ring
   * - ``scan_clk``
     - 100 MHz
     - 10 ns
     - every register in shift mode

Setup uncertainty is 25 ps on ``core_clk`` and 2.8% of the period on the
others. Hold uncertainty is 8 ps. Paths between ``core_clk`` and ``cap_clk``
are timed as single-cycle synchronous paths in both directions, with no
exception and no synchronizer. Only ``ring_clk`` and the resets cross
asynchronously.

In shift mode ``scan_mode`` selects ``scan_clk`` at one clock mux for each
functional clock, and ``scan_en`` makes every clock gate transparent. Clock
muxes, clock gates (``ICGx1_ASAP7_75t_R``), synchronizers and memories stand
behind wrapper modules.

Each reset pin is asserted asynchronously and released through a two-stage
synchronizer in each clock domain that it reaches, followed by one ordinary
register. All other registers reset synchronously from that register. The
extra register makes the assertion a timed path too, so that every register
of a domain sees the reset at the same edge. ASAP7 has no scan flop with an
asynchronous reset, which is why the synchronous resets are used. The
synchronizers stay out of the scan chains. A clock gate opens while its
domain is in reset, so that the registers behind it see the reset.

.. list-table:: Synchronized resets
   :header-rows: 1

   * - signal
     - pins
     - clock
     - clears
   * - ``core_rst``
     - ``core_rst_n``
     - core
     - the core domain
   * - ``cap_rst``
     - ``cap_rst_n``
     - cap
     - ingest beat count, header register, ``cap_ready``
   * - ``core_rst_cap``
     - ``core_rst_n``
     - cap
     - ``cap_ready``, and starts the discard of the capture in flight
   * - ``capture_rst_cap``
     - ``core_rst_n`` and ``cap_rst_n``
     - cap
     - write side of the crossing FIFO
   * - ``capture_rst_core``
     - ``core_rst_n`` and ``cap_rst_n``
     - core
     - read side of the crossing FIFO, write pointer of the capture in flight
   * - ``ring_rst``
     - ``ring_rst_n``
     - ring
     - ring, update register, toggle
   * - ``ring_rst_core``
     - ``ring_rst_n``
     - core
     - holds the configuration copy, then copies the defaults once

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - unit
     - clock
     - function
   * - ingest
     - cap
     - Accepts beats, counts 512 per capture, takes the header and writes the
       four-beat crossing FIFO. Holds the last beat until the capture can
       start within 300 cycles.
   * - capture buffer
     - core
     - Eight ``fakeram_256x64`` in sets A and B of four, one capture each.
       A word holds four samples. Word w goes to bank (w + w/128) mod 4, row
       w/4. Three read streams (s0 at sample n, s1 at n+512, s2 at n+1,024)
       touch banks k, k+1 and k+2 and never collide.
   * - replay control
     - core
     - Starts a candidate (P0) when its capture is complete, the replay
       ahead has ended, a result slot is reserved and its bin set is free.
   * - prefix correlators
     - core
     - LANES lanes for each numerology. Four-sample sums are formed in
       registers, then one read-modify-write per bin per numerology every
       4/LANES cycles. The first fold writes without reading.
   * - bin memories
     - core
     - Ten ``fakeregfile_128x64`` in sets X and Y of five, one set per
       candidate in turn. 15 kHz bins use three, 30 kHz bins two.
   * - prefix scorers
     - core
     - Slide the prefix window over the folded bins with wrap, compare
       abs(C)^2 with threshold times E^2 and keep the peak and its bin.
   * - decimator
     - core
     - 32-tap symmetric low-pass filter, decimating s0 by eight to 1.92 Msps.
   * - narrowband tests
     - core
     - In-band energy ratio, constant modulus, FCCH tone and burst edges on
       the decimated stream.
   * - line detector
     - core
     - Wideband power and the WCDMA chip-rate line on s0.
   * - decision
     - core
     - Weighs the test outcomes and builds the record.
   * - result queue
     - core
     - Two records, with a slot reserved at each P0; sequence count.
   * - candidate contexts
     - core
     - Two contexts, one for each bin set, with the header and a snapshot of
       ``cfg`` latched at P0.
   * - configuration ring
     - ring
     - 256-bit shift register, update register and toggle.
   * - configuration copy
     - core
     - Toggle synchronizer, edge detector and the copy into ``cfg``.
   * - clocking and test
     - all
     - Clock muxes, clock gates and reset synchronizers.

``LANES`` is 2 or 4. The RTL supports both, because a buffer word and a bin
both hold four samples. It was set from the cell count of the first
synthesis, to come nearest the planned 50,000 placed cells:

.. list-table::
   :header-rows: 1

   * - LANES
     - cells after synthesis
     - placed cells, taps included
   * - 2
     - 27,750
     - 34,686 after global placement, before clock tree and repair
   * - 4
     - 32,071
     - see ``runs/``

Both counts come from the same synthesis script and constraints. Four lanes
are used.

Bin placement
~~~~~~~~~~~~~

A 15 kHz bin b lives in register file b mod 3 of its set, at row b/3 (rows
0 to 91). A 30 kHz bin b lives in register file b mod 2, row b/2 (rows 0 to
68). Consecutive bins thus fall in different register files, which spreads
the read-modify-write traffic and the scorer's sequential reads.

Schedule of one candidate
-------------------------

Processing starts at P0, a few core cycles after the capture's last word is
written, or when the previous replay ends, whichever is later. At four
lanes:

.. list-table::
   :header-rows: 1

   * - event
     - core cycle
   * - first replay output
     - P0 + 3
   * - 15 kHz products end (n = 3,071)
     - P0 + 771
   * - 30 kHz products end (n = 3,583)
     - P0 + 899
   * - s0 ends, last decimated output
     - P0 + 1,027 to P0 + 1,029
   * - 30 kHz scoring (137 windows, reads of entering and leaving bins)
     - P0 + 900 to P0 + 1,051
   * - 15 kHz scoring (274 windows, reads of entering and leaving bins)
     - P0 + 772 to P0 + 1,068
   * - narrowband tests done
     - P0 + 1,050
   * - decision and record in the queue
     - P0 + 1,071

The result leaves about 1,080 cycles after the last beat, against the limit
of 2,400. At full port rate the next capture starts at P0 + 2,048 in the
other bin set. After a stall, candidates can start back to back at
P0 + 1,024, while the previous candidate is still being scored. Each
numerology's scoring starts from a flag raised after its last bin write,
because the last 30 kHz update and the first scoring read can need the same
read port.

The ingest holds the last beat of a capture until that capture can start
within 300 cycles. At two lanes a late start would never be made up while
the source sends at full rate, and every result after a long ``res_ready``
stall would miss the 2,400-cycle limit. The hold slows the port instead. At
four lanes the replay is twice as fast as the port, so a backlog drains by
1,024 cycles per candidate, and the hold matters only right after a stall.
In steady state it costs nothing.

A write to a capture set is allowed only below the lowest word that its
replay still needs, and a read wins a bank over a write in the same cycle.
At four lanes the three streams read three of the four banks in every
cycle, so after a late start a write into the set being replayed can wait
until the later streams end, and ``cap_ready`` may fall for a while. The
crossing FIFO absorbs short overlaps.

Unit boundaries
---------------

The top ``ratid`` joins these units. Signals are on the named clock, active
high unless their name ends in ``_n``. A ``_done`` strobe is high for one
cycle, with its data valid in that cycle. The replay stream is continuous:
``rep_valid`` stays high for 4,096/LANES cycles per candidate, with
``rep_index`` stepping by LANES from 0.

.. code-block:: verilog

   // Capture path: ingest, crossing FIFO, capture buffer, replay control
   module ratid_capture #(parameter LANES = 2) (
     input                  cap_clk,
     input                  core_clk,
     input                  scan_en,
     input                  cap_rst,
     input                  core_rst_cap,
     input                  capture_rst_cap,
     input                  capture_rst_core,
     input                  core_rst,
     input  [127:0]         cap_data,
     input  [31:0]          cap_header,
     input                  cap_valid,
     output                 cap_ready,
     input  [1:0]           slots_free,     // free result slots, 0 to 2
     input                  cand_done,      // decision of a candidate made
     input                  cand_done_set,
     output                 start,          // P0, reserves a result slot
     output                 start_set,      // bin set and context index
     output [31:0]          start_header,
     output                 rep_valid,
     output [11:0]          rep_index,      // n of lane 0
     output [16*LANES-1:0]  rep_s0,         // x[n+j] in bits 16j+15:16j
     output [16*LANES-1:0]  rep_s1,         // x[n+512+j], for n < 3584
     output [16*LANES-1:0]  rep_s2,         // x[n+1024+j], for n < 3072
     output                 rep_set
   );

   // Prefix correlators, bin memories and prefix scorers
   module ratid_prefix #(parameter LANES = 2) (
     input                  core_clk,
     input                  scan_en,
     input                  core_rst,
     input                  rep_valid,
     input  [11:0]          rep_index,
     input  [16*LANES-1:0]  rep_s0,
     input  [16*LANES-1:0]  rep_s1,
     input  [16*LANES-1:0]  rep_s2,
     input                  rep_set,
     input  [121:0]         ctx_cfg0,
     input  [121:0]         ctx_cfg1,
     output                 p15_done,
     output                 p15_set,
     output                 p15_flag,
     output [8:0]           p15_bin,
     output                 p30_done,
     output                 p30_set,
     output                 p30_flag,
     output [8:0]           p30_bin
   );

   // Decimator, narrowband tests and line detector
   module ratid_narrowband #(parameter LANES = 2) (
     input                  core_clk,
     input                  scan_en,
     input                  core_rst,
     input                  rep_valid,
     input  [11:0]          rep_index,
     input  [16*LANES-1:0]  rep_s0,
     input                  rep_set,
     input  [121:0]         ctx_cfg0,
     input  [121:0]         ctx_cfg1,
     output                 nb_done,
     output                 nb_set,
     output                 nb_fw,
     output                 nb_fnb,
     output                 nb_fcm,
     output                 nb_ffc,
     output                 nb_fbe
   );

   // Decision and record
   module ratid_decision (
     input          core_clk,
     input          core_rst,
     input          p15_done,
     input          p15_set,
     input          p15_flag,
     input  [8:0]   p15_bin,
     input          p30_done,
     input          p30_set,
     input          p30_flag,
     input  [8:0]   p30_bin,
     input          nb_done,
     input          nb_set,
     input          nb_fw,
     input          nb_fnb,
     input          nb_fcm,
     input          nb_ffc,
     input          nb_fbe,
     input  [31:0]  ctx_header0,
     input  [31:0]  ctx_header1,
     input  [121:0] ctx_cfg0,
     input  [121:0] ctx_cfg1,
     output         rec_push,
     output [63:0]  rec_data,        // sequence bits are 0 here
     output         cand_done,
     output         cand_done_set
   );

   // Result queue and port registers
   module ratid_result_queue (
     input          core_clk,
     input          core_rst,
     input          reserve,         // start (P0)
     input          push,
     input  [63:0]  push_record,
     output [1:0]   slots_free,
     output         res_valid,
     output [63:0]  res_data,
     input          res_ready
   );

   // Candidate contexts
   module ratid_context (
     input          core_clk,
     input          scan_en,
     input          core_rst,
     input          start,
     input          start_set,
     input  [31:0]  start_header,
     input  [121:0] cfg,
     output [31:0]  ctx_header0,
     output [31:0]  ctx_header1,
     output [121:0] ctx_cfg0,
     output [121:0] ctx_cfg1
   );

   // Configuration ring (ring_clk) and its copy into the core
   module ratid_ring (
     input          ring_clk,
     input          scan_en,
     input          ring_rst,
     input          ring_din,
     input          ring_shift,
     input          ring_update,
     output         ring_dout,
     output [121:0] ring_upd,
     output         ring_toggle
   );

   module ratid_config_copy (
     input          core_clk,
     input          scan_en,
     input          core_rst,
     input          ring_rst_core,
     input  [121:0] ring_upd,        // asynchronous, stable around a toggle
     input          ring_toggle,     // asynchronous
     output [121:0] cfg
   );

   // Clock muxes and reset synchronizers
   module ratid_clocking (
     input  core_clk,
     input  cap_clk,
     input  ring_clk,
     input  scan_clk,
     input  scan_mode,
     input  core_rst_n,
     input  cap_rst_n,
     input  ring_rst_n,
     output core_clk_m,
     output cap_clk_m,
     output ring_clk_m,
     output core_rst,
     output cap_rst,
     output core_rst_cap,
     output capture_rst_cap,
     output capture_rst_core,
     output ring_rst,
     output ring_rst_core
   );

Wrappers: ``ratid_clock_mux`` (scan clock select), ``ratid_clock_gate``
(``ICGx1_ASAP7_75t_R``, enable ORed with the domain's reset, test enable
``scan_en``), ``ratid_reset_sync`` (two flops with asynchronous reset, then
one plain flop, forced inactive while ``scan_mode`` is high),
``ratid_bit_sync`` (two-flop synchronizer), ``ratid_capture_bank`` (one
``fakeram_256x64``) and ``ratid_bin_bank`` (one ``fakeregfile_128x64``).

Memories
--------

Both macros are typical-only views, so sign-off derates their delays by 10%.
Their setup and hold are 50 ps, the clock-to-output 218 ps, and the pins lie
on the left edge (M4). The kit's behavioural models are unusable
(``fakeram_256x64`` ORs each write into the old word), so the project has its
own models in ``rtl/macros/``. A write replaces the word, and a read in the
same cycle returns the old word. ``fakeram_256x64`` reads and writes through
one port (``ce_in``, ``we_in``). ``fakeregfile_128x64`` has a read port
(``rclk``, ``ren_in``, ``raddr_in``) and a write port (``wclk``,
``wen_in``, ``waddr_in``, ``wmask_in`` tied high), both on ``core_clk``.
Read data is registered before use, which leaves about 550 ps of logic after
a read.

Sizes and margins
-----------------

Bit widths follow from the growth bound of each sum in :doc:`algorithms`. A
bin receives at most 28 products of two 8-bit samples (30 kHz bins 0 to 73),
each at most 2 x 128 x 128 = 32,768 in magnitude, so its sums fit 21 bits
and one memory word holds all three. A window of 18 or 9 bins holds at most
252 products, so the window sums fit 24 bits and narrow to 16 bits after the
8-bit shift. The filter's coefficients add up to 1,024 and their magnitudes
to 1,152, so a filter output fits 19 bits and 11 bits after its shift.

The outline is sized from the synthesized area. At 53% starting utilization
the L must be (standard-cell area + macro area) / 0.53. Since the L is 82%
of its bounding rectangle (1 - 0.40 x 0.45) and the rectangle is 1.5 times
as wide as it is tall, the height is sqrt(L / (0.82 x 1.5)). The macros
occupy 8 x 702.2 + 10 x 280.9 = 8,427 um2. The floorplan script computes the
outline from the netlist of each run, and the figures of each run are in
``runs/``.

.. list-table:: Timing budget of the tightest paths at SS
   :header-rows: 1

   * - path
     - budget at 1,105.92 MHz
     - at 1,228.8 MHz
     - content
   * - bin read to register
     - 904.2 - 25 - 240 = 639 ps
     - 813.8 - 25 - 240 = 549 ps
     - memory clock-to-output 218 ps with its 10% derate, then wire and
       the read mux into a register
   * - bin read-modify-write
     - 904.2 - 25 - 55 = 824 ps
     - 734 ps
     - register, 21-bit add, write mux and wire to the memory's 50 ps
       setup (derated)
   * - capture inputs
     - 3,616.8 - 101.3 - 1,630 = 1,886 ps
     - 3,255.2 - 91.1 - 1,630 = 1,534 ps
     - port buffer and wire to the first register
   * - ``cap_ready``
     - 3,616.8 - 101.3 - 1,450 = 2,066 ps
     - 1,714 ps
     - register and output buffer
   * - result outputs
     - 904.2 - 25 - 450 = 429 ps
     - 339 ps
     - register and output buffer, from the mean clock arrival
   * - ``res_ready``
     - 904.2 - 25 - 400 = 479 ps
     - 389 ps
     - input buffer and the queue's handshake logic
   * - ``cap_clk`` to ``core_clk``
     - 904.2 - 25 = 879 ps
     - 789 ps
     - one core period between aligned edges
   * - ``core_clk`` to ``cap_clk``
     - 904.2 - 101.3 = 803 ps
     - 813.8 - 91.1 = 723 ps
     - one core period, less ``cap_clk``'s setup uncertainty
   * - scan link from a ``core_clk`` lockup latch to a ``cap_clk`` flop
     - 452.1 - 101.3 = 351 ps
     - 406.9 - 91.1 = 316 ps
     - half a core period: the latch opens on the falling edge

The difference between the two trees' arrivals at the crossing's registers
comes off both crossing budgets, and ``flow/report_clock_arrivals.tcl``
reports it on each layout. The port budgets are the neighbours' and the
wires' delays and stay in ps, so the result port and ``res_ready`` lose the
whole 90.4 ps. They stay as they are: the handshake must reach the queue's
head register in the same cycle to keep the protocol at the ports, and the
flow sizes that path.

The hold-buffer limit is 10% of the standard-cell area, about 500 um2 for
this block. The memories' 50 ps hold at FF is met by clocking their pins
ahead of the registers rather than by buffers on their 1,392 clocked
inputs: on the routed 2.0.1 layout three hold buffers drive a memory pin.
The
scan links and the crossing between ``cap_clk`` and ``core_clk`` take most
of the hold buffers.

The static drop limit is 2% per rail. The memories draw 8 x 4 + 10 x 3 =
62 mW, and the logic's share comes from the workload run. Sign-off judges the
drop at a higher memory power, about 92 mW, because it can only add to the
memory views' own power (``doc/layout.rst``).

Power
-----

Release 2.1 recovers standard-cell power and area at their causes. The
figure is the standard-cell power on the bench's workload at TT, which is
sign-off's ``power_mw`` less ``macro_power_mw``. The memories' power is the
specification's and stays as it is, because their clocks run free.

Release 2.0.1 spends 12.85 mW in its standard cells
(``runs/power-01.rst``). Registers take 5.22 mW, the clock trees 2.97 mW,
the other logic 4.20 mW, hold buffers 0.29 mW, spares 0.15 mW and clock
gates and port buffers 0.02 mW. A register on ``core_clk`` costs about
1.3 uW of its own internal power from its clock alone, even when its data
stands still. The clock pin's share of its leaf net, about 0.3 uW more, is
counted with the clock tree's switching power. Before 2.1, ten gates
held 1,144 registers (the ring, the configuration copies, the headers, the
crossing FIFO and the keep and scorer registers), and every other register
took every edge of the 1,105.92 MHz clock, although ``rep_valid`` is high
for 1,024 of each candidate's 2,048 cycles and the narrowband tests run at
the decimated rate. Leakage is 0.056 mW at TT and 0.29 mW at SS, 77% of it
in the 11.4% of cells that are SLVT.

.. list-table:: Measures of release 2.1, estimated on the 2.0.1 breakdown
   :header-rows: 1
   :widths: 22 26 16 36

   * - measure
     - groups it acts on
     - expected saving
     - cost
   * - clock gates on registers that load on an enable, or whose value is
       used only under their pipeline's valid (2,838 bits behind 42 new
       gates)
     - registers (5.22 mW) and the clock-tree leaves behind the new gates
       (part of 2.97 mW)
     - about 1.65 f uW for each gated bit whose enable is low in a share f
       of the cycles: 1.7 mW on the groups below without the narrowband
       unit, about 1.4 mW more with it; area about the same, since each
       enable-loaded register loses its feedback mux
     - one ``ICGx1`` (0.70 um2) for each enable; the enable must reach the
       gate's latch, which is clocked earlier than its registers; the tree
       must balance the gated branches within the 80 ps skew target
   * - hold buffers judged by the sign-off timer
     - hold buffers (0.29 mW, 240.2 um2)
     - about 0.27 mW and 200 um2
     - a trim and a second routing of the changed nets on the routed
       layout
   * - threshold-voltage recovery by slack after the last repair
     - LVT and SLVT cells outside the clock trees (12,276 cells)
     - 0.39 mW if every one became RVT (0.28 mW internal, 0.06 mW
       switching, 0.05 mW leakage, measured by swapping them in sign-off's
       power session of 2.0.1); about half of that where the slack allows it
     - no area or wire; setup slack falls on the changed paths
   * - spare flops gated or removed
     - spares (0.15 mW)
     - left out
     - a spare flop must hang on an ungated clock root to serve a fix
       (:doc:`layout`)

A measure worth less than 1% of the standard-cell power (0.13 mW) is left
out. The three measures taken are expected to save about 3.5 mW, or 27%,
of which the narrowband unit's gates give 1.4 mW. The estimate counts the
gated bits' own clock power and their share of the leaf nets; the run
records give the measured figure.

Clock gating
~~~~~~~~~~~~

Registers are gated in the RTL, through ``ratid_clock_gate``, with the same
test enable (``scan_en``) and reset as the existing gates. A group of
registers gets a gate of its own when:

* its registers are on one clock and load on one enable, taken from the
  pipeline's own valid or from the unit's strobe;
* it has at least 8 bits;
* its enable is low in at least a quarter of the cycles of the steady
  workload;
* its enable comes from a register or from at most two or three gates after
  one, since the gate's latch closes at the clock edge that reaches the gate
  ahead of its registers.

A gate takes 0.70 um2 and about the clock power of two registers. A
register whose enable is low in a fraction f of the cycles saves about
1.3 f uW, so a group of n bits pays for its gate when n f is at least 2,
which the rule's smallest group (8 bits, f = 1/4) just meets. Its
feedback muxes, one per bit of about 0.09 um2, also go, which makes up the
gate's area at 8 bits.

A register that loads on every edge today may take its pipeline's valid as
an enable only when no consumer reads it on a cycle that the valid does not
mark. These are the replay's samples, ``near_square``, the correlators'
pipelines and the narrowband tests' and line detector's partial products:

* The replayed samples and their set are loaded on the edge that raises
  ``rep_valid``. The narrowband unit reads them only under ``rep_valid``,
  the correlators and ``near_square`` only through loads gated by it, and
  the set reaches a memory read only together with ``fetch``.
* The lane products and ``near_square`` reach the four-sample sums only on
  an edge with ``write_pending_1`` high, which follows an ``advance``, and
  so ``rep_valid``, on the edge that loaded them.
* The four-sample sums, the old word and the second address stage are read
  only through the write port, whose enable needs ``write_pending_2``, the
  next cycle's ``write_pending_1``. ``write_pending_1`` is high after every
  ``advance``, first folds included, so the old word still loads its zero
  there.
* Each partial product of the line detector and the narrowband tests is
  read only by its product register, in the cycle after its own strobe
  (``line_add`` follows ``sum_update``, ``reference_add`` follows
  ``reference_update``, and so on), so it is loaded only on that strobe.

Groups under the rule's limits, the
pipelines' own valids, synchronizers, the memories' clocks and the spare
flops keep a free clock.

.. list-table:: Gated groups of release 2.1
   :header-rows: 1

   * - unit
     - groups
     - bits
     - enable, and its share of cycles on the workload
   * - replay
     - replayed samples and set; read count; index count
     - 193, 10, 10
     - ``data_valid``, ``read_active``, ``rep_valid``: 50%
   * - prefix top
     - ``near_square``
     - 112
     - ``rep_valid``: 50%
   * - each correlator
     - lane products and far squares, bin address and its first stage;
       four-sample sums, old word and the second address stage
     - 387 and 385; 130 and 129
     - ``rep_valid``: 50%; ``write_pending_1``: 38% (15 kHz) and 44%
       (30 kHz)
   * - each scorer
     - window step state; window count
     - 29 or 27; 10
     - ``start | running``: 14% or 7%; ``start | score_valid``: 13% or 7%
   * - decision
     - narrowband flags; held result; best result; pushed result
     - 10, 64, 15, 14
     - one cycle of each candidate's 2,048
   * - result queue
     - head record; tail record
     - 64, 64
     - one cycle of each candidate's 2,048
   * - narrowband top
     - input index, samples and set
     - 75
     - ``rep_valid``: 50%
   * - decimator
     - filter fill; fold and first stage of the block; later fold stages
     - 128, 70, 64
     - ``in_valid``: 50%; block end: 25%; ``fold``: 25%
   * - line detector
     - squares; power and line sums; step control; line and reference
       partial products, line power, reference, scaled ``Es``
     - 122, 82, 9, 17, 29, 26, 40, 24
     - ``in_valid`` and ``square_valid``: 50%; the step controls and
       product strobes: 1 to 16 cycles of each candidate's 2,048
   * - narrowband tests
     - window state; products; combined term; sums of stage 2 and 3;
       window extremes; step control; test and modulus partial products
       and products; scaled ``a``
     - 27, 64, 21, 95, 71, 42, 9, 30, 36, 27, 42, 25
     - ``valid1``: 25%; ``in_valid | valid1`` and ``valid1 | valid2``:
       50%; ``valid2``, ``valid3``: 25%; the window end and the step
       strobes: 1 to 18 cycles of each candidate's 2,048

Hold buffers
~~~~~~~~~~~~

In 2.0.1, 1,721 of the 3,092 hold buffers sit on scan links. Judged from
each chain's driver down, with the delay of the buffers already taken
counted against the later ones, 2,155 of them can go and keep at least
8 ps of hold slack in both modes at SS, TT and FF, as the sign-off timer
reads the routed layout one corner a session (``runs/power-01.rst``). They come from the
repair after the clock tree and after global routing, whose timer reads the
scan clock muxes slower than sign-off's and times three corners in one
session. Release 2.1 therefore:

* repairs at the slow and fast corners only, because no buffer of 2.0.1
  has its worst path at TT, and with no margin beyond the SDC's 8 ps of
  uncertainty;
* trims, on the routed layout and before the hold ECO, every hold buffer
  whose paths keep 8 ps of hold slack without it in all six sessions. A
  chain of buffers is trimmed from its driver, and each buffer is judged
  with the delay of the buffers already taken from its paths. A buffer
  that drives a memory pin, or whose setup slack at SS is under 60 ps,
  stays, because its driver takes over its wire and loads: in a trial, a
  full adder's sum output that took over a buffer's wire to two bin
  memories lost 227 ps;
* leaves the hold ECO, timed in the same six sessions, to mend whatever
  the trim leaves short.

The scan stitch stays as 2.0 made it. Its short links between neighbours
are where most buffers arose, but the sign-off timer shows that nearly
all of them need none, so they are mended where they arise, in the repair
and the trim, and not by a longer chain. A last round of the six sessions after the
  recovery fails the stage on any setup or hold slack under zero.

The flow's timer carries the SDC's 5% derates, as sign-off does, so a
repair margin of zero already includes the on-chip variation.

Threshold-voltage recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~

After the last repair, cells outside the clock trees move to a slower
flavour of the same footprint (SLVT to LVT or RVT, LVT to RVT), so the
wires stay and only the GDS changes. Cells of the clock networks stay as
they are, the enable logic of the clock gates too, since a slower clock
mux moves every arrival behind it. The changes are chosen in ``func`` at
SS, one cell at a time from the most setup slack down and with the earlier
changes in place, and a change stays when every path through the cell keeps
10 ps of setup slack. All six sessions then time the changed layout, and a
changed cell on a path with less than 10 ps of setup slack at SS or less
than 8 ps of hold slack at any corner goes back. A slower data cell adds
hold slack, except where it is a register whose own hold time grows, so the
hold bound mostly keeps cells off paths that were already close. Downsizing on the same footprint is not possible in this library,
because each drive strength has a width of its own.

Speed grade of 1,228.8 MHz
--------------------------

Release 3.0 adds a faster grade: ``core_clk`` at 1,228.8 MHz (813.8 ps) and
``cap_clk`` at 307.2 MHz, still 1:4 with aligned edges, on the same
outline, pins and memories. One layout serves both grades. It is built to
the faster grade's constraints, which differ from the specification's only
in the two periods and in what follows from them (``cap_clk``'s setup
uncertainty of 2.8% and the bounds of one ``core_clk`` period on the
crossings and the resets' wires). Sign-off judges it at both grades.

Release 2.1's RTL, synthesized and placed at 813.8 ps, misses by 195.9 ps
before sizing (``runs/grade-01.rst``). Ten groups miss. The flow's repair
closes them after the clock tree with 16 to 28 ps to spare, and the routed
layout keeps 10.4 ps after the recovery, but only with 11.7% of the cells
SLVT and 1.6% more area. The deepest sums and compares are taken out of
single cycles in the RTL, so that the margin rests on the logic rather than
on the cells' flavour.

.. list-table:: Fixes of release 3.0 at their causes
   :header-rows: 1
   :widths: 18 30 12 12 28

   * - group (placed slack)
     - fix
     - expected gain
     - latency
     - cost
   * - decision (-195.9 ps)
     - register the GSM and NB-IoT sums and the WCDMA against 15 kHz rank
       (``rank_*``), then rank 30 kHz and select in the next cycle
     - 100 ps (the compare and the muxes leave the sum's cycle)
     - +1 cycle
     - 42 registers behind their own gate, 15 um2, open once a candidate
   * - 30 and 15 kHz scorers' power (-176.6 ps)
     - register the upper and lower parts of P and E2, then add them
     - 150 ps (a four-term 32-bit sum becomes two two-term sums)
     - +1 cycle
     - 98 registers a scorer
   * - scorers' threshold product (+19.6 ps after repair, the next worst)
     - register the four 8 x 8 byte products of the threshold and E2, with
       P beside them, and add them in the next stage
     - 120 ps (the 8 x 16 multiply becomes 8 x 8)
     - +1 cycle
     - 97 registers a scorer; both stages run only while a scorer runs
       (about 300 of 2,048 cycles)
   * - correlators (-100.2 and -92.2 ps)
     - register the adder tree of the squares and products, then form the
       four-sample sums; the bin's read and write-back move with them, so
       a bin's read-modify-write distance stays as it is
     - 150 ps
     - +1 cycle
     - about 60 registers a correlator, clocked with the samples
   * - narrowband tests (-101.7 ps)
     - split the 30-bit ``aq_sum`` accumulator, or register its addend,
       so that the loop holds one short add
     - 80 ps
     - +1 cycle at most
     - about 20 registers at the decimated rate
   * - decimator (-47.7 ps)
     - shorten the ``pending1`` sum by a register where the polyphase
       sum allows it, else sizing
     - 40 ps
     - +1 cycle at most
     - about 40 registers at the decimated rate
   * - 15 kHz scorer's window loop (-139.9 ps), line detector (-22.9 ps)
     - sizing and flavour: the loop closes after repair with 21 ps, and the
       line detector is under a formal proof that a change would reopen
     - none
     - none
     - SLVT cells on the loop
   * - scan link into the capture FIFO, scan outputs (-99.3, -89.3 ps)
     - sizing: both miss only because their drivers are not yet sized, and
       close after repair
     - none
     - none
     - none

Release 3.0 keeps only part of this table, because the trials with every
stage in missed the area goal (``runs/grade-02.rst``): 737 new flops took
286 um2 against the 220 um2 estimated for all the stages. It keeps the
decision's rank stage, the scorers' threshold products, the decimator's tap
sums and the split AQ sum, and drops the correlators' pair sums and the
scorers' sum parts, whose groups close after the clock tree without them.
The result queue's tail takes every pushed record, so that ``res_ready``
reaches only the head register; the first trial missed by 28 ps there.

On the critical path of a candidate the kept stages add one cycle in the
15 kHz scorer and one in the decision, so the latency grows from 1,078 to
1,080 cycles, far inside the 2,400 allowed. The narrowband stages end inside the scorers' run and add none.
The rate stays one candidate every 2,048 cycles. Each new register moves with its
pipeline's valid (the scorers' ``product_valid``, the decision's
``rank_valid``), the gates that clock it stay open until the
last valid has passed, and ``done`` and the record follow the last stage.
The stale-value run (:doc:`verification`) writes random values into every
gated register while it is dead, the new ones included, and the locked
bench must still pass.

No multicycle path is used and no new useful skew. The memories' clock
pins keep the early arrival that 2.0 gave them for their 50 ps hold at FF
(Sizes and margins). The memories' access time is untouched: the bin reads
keep their register after the read mux.

Timing after the changes must come within 5% of the period (40.7 ps) on
the detailed placement, after the placement's buffering and sizing and
before the clock tree (``flow/report_groups.tcl`` with
``GROUPS_STAGE=resized``). The global placement before sizing is no gauge,
since its first registers drive their loads unbuffered. On that database
2.1's RTL misses by 99.3 ps, and with the decision's and the scorers'
stages alone by 12.2 ps. After the clock tree no path may miss. The flow
then sizes and picks flavours on what is left, with the repair's margin at
zero as before. The planned SLVT share is at most 10%, against 11.7% on
2.1's RTL at the grade and 28% allowed. It is measured on the routed trial
with every stage in, the recovery included.

Outline, pins, pin order and memory placement stay 2.0's, so the LEF
abstract must stay byte for byte 2.0's. The views carry the SDC of both
grades. Sign-off judges the static drop at each grade's memory power; 2.1's
RTL at the grade dropped 1.67% on the worse rail.

Clock trees, hold and recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trees are built as in 2.1, with the 50 ps skew bound of the tree
builder. The crossing between ``core_clk`` and ``cap_clk`` is timed in one
``core_clk`` cycle, so the difference between the two trees' arrivals at
its registers goes straight into its setup and hold; ``runs/clock-01.rst``
gives the cause of 2.1's ``cap_clk`` skew and ``flow/report_clock_arrivals.tcl``
reports that difference on each layout.

The hold repair, trim and ECO keep their bounds in ps (8 ps of hold at every
corner, 60 ps of setup for a trimmed buffer) and now time the grade's
constraints, which only tighten setup. The recovery keeps its 10 ps floor
and stays only if it saves at least 1% of the standard-cell power at the
grade (0.11 mW); in 2.1 it saved 0.7%. At the grade it saved 0.25 mW
(2.2%) on the trial with every stage, so it stays.

Goals of 3.0
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - goal
   * - cell area
     - 5,709 um2 (2.1's RTL at the grade) + 220 um2 of stages, less some
       of the sizing they make unneeded
     - at most 6,050 um2
   * - standard-cell power on the workload at TT, 1,228.8 MHz
     - 10.67 mW (2.1's RTL at the grade, sign-off's power check on that
       build) + 0.25 mW for the new registers, which are gated with their
       pipelines
     - at most 11.2 mW
   * - standard-cell power on the workload at TT, 1,105.92 MHz
     - the same less the dynamic part's 10%: 9.84 mW
     - at most 10.1 mW
   * - SLVT share of cells
     - below 2.1's RTL at the grade (11.7%)
     - at most 10%
   * - hold-buffer area
     - 1.5% (2.1's RTL at the grade)
     - at most 3.0%

The whole block's power follows, with the memories' power of each grade
(94.10 mW at 1,105.92 MHz and 104.22 mW at 1,228.8 MHz): at most
104.2 mW and 115.4 mW. The goals stand in the two sign-off configurations
and the targets script, and are not relaxed.

Derivative with wide capture memories (release 3.1)
---------------------------------------------------

The modem's second chip takes its capture memories as ``fakeram_256x128``
only. The derivative ``ratid_wide`` is 3.0 with the capture buffer built
from four ``fakeram_256x128`` in place of eight ``fakeram_256x64``: one
capture per pair, one 128-bit word (one beat of eight samples) per row. The
ten bin memories, the ports, clocks, modes, port budgets, outline and pins
are 3.0's, so that the top level can place either block in the same slot.
Its sign-off configuration is ``signoff/ratid_wide.toml`` with the
specification's limits in ``signoff/ratid_wide.limits.toml``, at
1,105.92 MHz only; the layout is built to those clocks.

The two blocks share every RTL file but two. The derivative's file list
(``design_wide.json``) takes ``rtl/wide/ratid_capture_buffer.v`` and
``rtl/wide/ratid_capture_bank.v`` in place of ``rtl/ratid_capture_buffer.v``
and ``rtl/ratid_capture_bank.v``. The module names and ports are the same,
so ``ratid_capture`` and everything above it are untouched, 3.0's sources
are not edited, and 3.0's netlist and views stay as they are.

Bank mapping
~~~~~~~~~~~~

A capture is 512 words of 128 bits, W = 0 to 511, word W holding samples
8W to 8W+7; the low 64 bits are the 64-bit word 2W that the replay asks
for, the high 64 bits word 2W+1. The replay asks for 64-bit word w in each
cycle of a pass at four lanes (w = 0 to 1,023 in consecutive cycles,
``read_issue`` high throughout), and the buffer returns three words: s0 at
w, s1 at w + 128 (512 samples on) and s2 at w + 256 (1,024 samples on). In
128-bit words the three streams are at p, p + 64 and p + 128, with
p = w / 2.

With a mapping by the low word bit (bank = W mod 2) all three streams sit
in one bank, since 64 and 128 are even. The derivative maps word W to bank
``W[0] xor W[6]`` of its set, row ``W[8:1]``. Adding 64 flips bit 6 and
leaves bits 0 to 5, so s1 is always in the other bank from s0; adding 128
leaves bits 0 to 6, so s2 is always in s0's bank. Call s0's bank X and the
other Y. No mapping onto two banks can part all three streams, since two of
any three bank numbers are equal; this one keeps the pairing fixed, which
makes the schedule fixed too. Within a set the mapping is one-to-one: in
bank b, row r holds W = 2r + (b xor r[5]).

Read schedule
~~~~~~~~~~~~~

Each stream needs one 128-bit word every two cycles, three reads in every
two cycles against four bank slots. The buffer acts on the even word of
each pair (issue cycle t, w = 2p) and answers one cycle later than 3.0's
buffer, three cycles after the issue in place of two:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - cycle
     - banks (edge at the end of the cycle)
     - data out
   * - t
     - issue of w = 2p; the pair's set, p and the stream enables are
       registered (stage A)
     -
   * - t+1
     - X reads s2 (row (p+128)[8:1]), if s2 still runs (p < 384); stage B
     -
   * - t+2
     - X reads s0 (row p[8:1]), Y reads s1 (row (p+64)[8:1]) if s1 still
       runs (p < 448); X's s2 word goes into register R2 (128 bits);
       stage C
     -
   * - t+3
     - the high halves of s0 (from X) and s1 (from Y) go into registers
       H0 and H1 (64 bits each); stage D; the next pair's s2 read (its
       t+1)
     - word 2p: s0 and s1 from the memories' outputs, s2 from R2's low
       half
   * - t+4
     - the next pair's s0 and s1 reads (its t+2)
     - word 2p+1: s0 from H0, s1 from H1, s2 from R2's high half

Stage A is loaded only by the even issue of a pair, so it is empty in the
cycle after the odd issue. Even edges (the end of t+1, t+3, ...) carry one
read, the s2 word on X;
odd edges carry two, s0 on X and s1 on Y. No edge asks one bank twice,
whatever the next pair's X is, so no stream ever waits and the correlators
get three words every cycle, as from 3.0's buffer. The replay is unchanged:
1,024 cycles a pass, and the sustained rate stays one candidate every
2,048 cycles (the port's rate), 540,000 per second at 1,105.92 MHz.

A memory output is used only in the cycle after its read, so a later write
to the same bank (which also drives ``rd_out``) cannot spoil it. X is read
again at t+3 when the next pair's X is the same bank (at p = 63, 127, ...,
where bits 0 and 6 flip together), and Y is read at t+3 otherwise, which is
why both high halves are registered. The registers R2, H0 and H1
(256 bits) each load on one edge of two, behind a clock gate opened by the
pass's stage registers. The output select for each stream is one 2:1 mux
(memory or register); the set and bank select before it is a 4:1 mux of 128
bits for X and for Y, against 3.0's 2:1 set mux of 256 bits and three 4:1
bank muxes of 64. The write data needs no mux, since a beat is one row of
one memory; 3.0 steered each half of a beat to one of four banks.

The schedule rests on the replay's issue pattern at four lanes: the two
words of a pair are issued in consecutive cycles, and every pass starts at
an even word. The engine is built with four lanes only; the unit test
checks the pattern with an assertion, and the two-lane replay (one issue
every two cycles) is not served by the wide buffer.

Writes, the capture reset and replay of a set still being written
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Beat b of a capture is word W = b: bank ``b[0] xor b[6]``, row ``b[8:1]``,
the whole beat as write data, one write per pop. As in 3.0, a set that is
full takes no write unless it is the set being replayed, and then only
words below the pair that s0 reads now (``beat_plan``, p of the last
issue), and a read keeps its bank over a write in the same edge. The
clash test uses the exact reads of the coming edge: the s2 read from stage
A and the s0 and s1 reads from stage B, each with its set. At full port
rate (one beat per four cycles) the free slots of a set being replayed
are one an even edge, on bank Y, and Y alternates between the banks from
pair to pair except at the five pairs below 384 where bits 0 and 6 flip
together (p = 63, 127, 191, 255 and 319);
a write therefore waits at most about four cycles, where 3.0's waited
until the later streams ended, and the four-beat crossing FIFO absorbs it.

The last read of a pass (s0 of p = 511) is made on the edge that ends the
cycle after the last issue, the same edge as 3.0's last read, and ``full``
clears one cycle after that issue, as in 3.0. In the cycle before that edge
a write of beat 511 is refused twice, by the clash test (s0 holds the bank)
and because 511 is not below the pair that s0 reads; every other word was
read earlier. So a write never replaces a word before its last read.

3.0 lets a capture's replay start only when its set is full
(``full[next_set]``), so no replay starts while its set is still written;
the derivative keeps that. The capture reset (``capture_rst_core``) clears
the write beat alone, as in 3.0, and leaves ``full``, the write set and a
replay in flight as they are. A reset in mid-traffic therefore restarts the
capture in flight at beat 0 of the same set: the words written before it
are written again, a replay of the other set goes on, and its pipeline
registers (stages A to D, R2, H0, H1) are untouched, since they hold read
data only. The unit test resets in mid-pass and in mid-capture.

Floorplan
~~~~~~~~~

A ``fakeram_256x128`` is 16.72 x 84 um, with all 267 signal pins on its
left edge on M4: read data 0 to 37 um above its base, write data above,
and address, control and clock 78 to 84 um up. 3.0's stack of two
``fakeram_256x64`` with its 2.16 um gap is 16.72 x 86.16 um. The derivative keeps 3.0's capture area against
the top edge and the notch and puts each memory where a stack stood: two
facing pairs (MY left, R0 right) around 14 um pin channels with the 1.08 um
halos, one set per pair, set 0 on the left. The data flow is 3.0's: the
ingest and crossing FIFO sit below the capture area, the write data fans
out to all four memories, and the read data (4 x 128 bits, against
8 x 64) runs into the channels and down to the correlators and the bin
memories along the bottom edge. The read buses leave the same two channels,
but all 128 read pins of a memory sit in its lower 37 um, where 3.0's upper
bank had its read pins 44 to 62 um up. The read wires to the correlators
below get shorter, while the write data and the memory clocks reach higher
up; the run record measures the wire. A channel now carries 2 x 267 pins
over 84 um, against 4 x 139 over 86 um in 3.0, about the same pin density,
and the M4 pin pitch (0.288 um for the read data) is the same. The lower
stack's top pins, which had to keep a halo from the upper stack, are gone.

The power grid over each wide memory is 3.0's memory grid: M5 straps
every 1.62 um across its M4 supply pins inside 1.2 um margins (nine
straps), with the core's M6 to M8 above. A wide memory draws 8 mW over
84 um, the same power per area as two 4 mW narrow memories.

The worst VDD point of 3.0 at the grade (1.84%) lay at the inner corner of
the L, near (109, 95) um. The parent feeds the block where its M9 straps,
one pair every 21.6 um, cross the block's M8 supply pins. Above the notch's
bottom edge (y = 79 um) the block ends at x = 129.5 um, so the last VDD
feed point of the upper rows is at x = 113.4 um (the next, 135.0 um, falls
in the notch) and the last VSS point at 124.2 um. The rows between 113 and
129.5 um above the corner are fed from the left and from below, and the
capture memories, with the clock buffers beside them, sit right there. The
derivative's grid is 3.0's and the feed points are the outline's, so the
corner stays the weak spot; the wide memories draw the same power in the
same place and the derivative runs at 1,105.92 MHz, where 3.0 read 1.66%.
The drop is expected at about that figure.

The scan chains are stitched by location after the first placement and
the spares are spread by the plan's cluster centres, as in 3.0; the centres
that fell inside a narrow memory move to the nearest free centre, which the
floorplan and spare checks confirm on the derivative's layout.

Goals of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - goal
   * - cell area
     - 3.0's 5,869 um2; + 93 um2 for R2, H0 and H1 (256 scan flops) and
       15 um2 for stages A to D and two clock gates; + 10 um2
       for the 4:1 read muxes over 3.0's; - 45 um2 for 3.0's write-data
       steering (512 2:1 muxes) and four fewer address muxes; less the
       sizing that 1,228.8 MHz asked of 3.0's layout: about 5,890 um2
     - at most 6,050 um2
   * - standard-cell power on the workload at TT, 1,105.92 MHz
     - 3.0's 9.57 mW; + 0.15 mW for the new registers, clocked on one edge
       of two while a pass runs; - 0.05 mW for the write steering
     - at most 10.1 mW
   * - whole block, with the memories' 94.1 mW (4 x 8 mW and the bin
       memories' as in 3.0)
     - 103.8 mW
     - at most 104.2 mW
   * - SLVT share of cells
     - below 3.0's, whose layout was built to 1,228.8 MHz
     - at most 10%
   * - hold-buffer share of the cell area
     - 3.0's 1.97%; the new registers are fed by memory outputs (218 ps
       clock-to-output) and need none, while the write data reaches the
       memories with one mux less than in 3.0
     - at most 3.0%
   * - latency at the port
     - 3.0's 1,080 cycles + 1 for the extra buffer stage
     - at most 2,400 cycles
   * - rate
     - the port's, 540,000 per second at 1,105.92 MHz
     - at least 540,000 per second

Derivative in a rectangular outline (release 3.2)
-------------------------------------------------

The modem's next chip places the digital front end above the engine across
its whole width, so the engine gets a rectangular slot in place of the L,
twice as wide as it is tall and of at most the L's area (25,466.0 um2).
The derivative ``ratid_rect`` is 3.0's design in that slot: the same RTL,
the same 18 memories, ports, clocks, modes and port budgets. Only the
outline, the pins' places and what follows from them change: floorplan,
macro places, grid, clock trees, scan order, spares and closure. Its
sign-off configuration is ``signoff/ratid_rect.toml`` with the
specification's limits in ``signoff/ratid_rect.limits.toml``, at
1,105.92 MHz only, and you build it with ``make VARIANT=rect``. Its file
list (``design_rect.json``) is 3.0's.

Outline
~~~~~~~

The outline script takes the slot (``RATID_SLOT`` in ``flow/config.mk``) in
place of the 53% rule and snaps it to the site and row grid with the four
rows of core margin. A slot of 225.18 x 112.59 um is exactly 2:1 on that
grid and gives 25,353.0 um2 of die. The next row up (112.86 um) would need
225.72 um of width and 25,474.8 um2, over the limit.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 225.180 x 112.590 um, 25,353.0 um2
   * - core
     - 223.020 x 110.430 um, 24,628.1 um2
   * - memories
     - 8,426.9 um2, as in 3.0
   * - synthesized cells at 1,105.92 MHz (first run)
     - 4,677.8 um2
   * - utilization at the start
     - 53.2%, against 3.0's 52.9% of the L

Floorplan from the data flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Samples enter at the top edge and records leave at the bottom edge, so the
data flow runs down the die. The 42 um capture banks and the 33.6 um bin
memories take 76 of the 113 um of height, and the rest is shared out in
three horizontal bands.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - band
     - y (um)
     - content
   * - capture row
     - 66.96 to 108.96
     - eight ``fakeram_256x64`` in one row, two blocks of two facing pairs
       (MY, R0) with 14 um pin channels, set 0 from x = 2.16 um and set 1
       to x = 223.0 um, and a corridor of 15.8 um of rows between the
       blocks under the capture pins, which holds the ingest, the crossing
       FIFO and the write steering
   * - rows over the capture row
     - 110.16 to 111.51
     - five rows under the top edge for the capture pins' input buffers
   * - logic band
     - 36.84 to 65.88
     - 29 um of full-width rows for the replay, both correlators, the
       narrowband path, the line detector and the configuration copy
   * - bin row
     - 2.16 to 35.76
     - ten ``fakeregfile_128x64`` in five facing pairs from the left
       corner to x = 177 um, with 14 um pin channels; to their right
       46 x 35 um of rows for the scorers, the decision, the result queue
       and the ring, above the result and ring pins
   * - margins and halos
     - 1.08 um
     - four rows of core margin, 1.08 um halos around every memory, 2.16
       um between backs of capture pairs and 2.544 um between backs of bin
       pairs, as in 3.0

The banks cannot stand in 3.0's stacks of two, since two stacked banks and
a bin memory need 122 um. In one row the eight banks span 221 um where
3.0's two blocks of stacks spanned 102 um. The capture pins stand on the
top edge over the corridor and the two inner banks, 164 pins at a pitch of
0.288 um (six M5 tracks) from x = 89.1 to 136.1 um. They are handed out
from the middle outwards, clocks first, then ``cap_valid``, ``cap_ready``,
the header and the data, so that the ingest registers sit in the corridor
right below. About 54 data pins on each side stand over an inner bank, and
their wires run about 16 um on M6 in the rows over the capture row to
reach the corridor, well inside the capture inputs' 1,886 ps.
The result port takes 0.80 to 0.93 of the bottom edge (180.1 to 209.4 um)
and the ring 0.94 of it to the core's right edge, both to the right of the
bin memories. Resets and test pins are spread along the left edge as in
3.0. Capture and result pins are on M5, the left edge's pins on M4.

The memories' pins sit on one edge, on M4, and face their pair's channel
as in 3.0. M5 to M7 pass over the memories, so wires from the top edge
reach the corridor and the channels over the banks. The bin memories keep
3.0's track grid (pairs every 35.424 um), and the capture banks keep 3.0's
2.16 um vertical grid, the common multiple of the row height and the M4
track pitch.

The buses change as follows. The crossing FIFO in the corridor writes
every bank of both sets, whose pins now lie up to 100 um to either side,
where 3.0's eight banks stood within 102 um of one another next to the
FIFO. The capture write data is therefore expected about 40% longer than
3.0's (165 um of wire on the average path at the clock trees, so about
47 um more), at a cost of about 30 ps, against 112 ps of slack in 3.0 at
1,105.92 MHz. The set mux and the replay's registers serve both sets, whose
blocks now stand 119.5 um apart, so they sit in the logic band under the
corridor. The worst read path then runs from an outer pin channel about
94 um across and 10 to 40 um down, and the read data is expected 13 to 45%
longer than 3.0's 93 um on the average path (about 19 um more), well inside
the 639 ps that follow the memory's derated clock-to-output. The bin memories stand as in 3.0 along the bottom edge from
the left corner, with the correlators in the band above them, so the
correlator-to-bin buses keep 3.0's length. The run record measures these
with ``flow/report_buses.tcl``.

Clock trees
~~~~~~~~~~~

``core_clk`` and ``cap_clk`` enter in the middle of the top edge. The
farthest ``core_clk`` sinks, the bin memories and registers in the lower
corners, lie about 112 um across and 110 um down, 222 um in all, where 3.0's
farthest sink lay about 208 um from its pin at the inner corner of the L.
3.0's tree had 313 ps of insertion at SS, so the derivative's is expected
near 320 ps, under the 350 ps target, with the tree builder's 50 ps skew
bound under the 80 ps target. The targets hold for the functional clocks
in the functional mode, as in 3.0. In shift, ``scan_clk`` enters on the
left edge and reaches the three trees through their muxes at the clock
pins, and the shift delay buffers of ``flow/cts_post.tcl`` bring the trees'
arrivals within half a buffer of the latest. The ``cap_clk`` registers (ingest and the
FIFO's write side) sit in the corridor below the pin. Because the crossing
is timed in one ``core_clk`` cycle, its tree is balanced to ``core_clk``'s
mean arrival as in 3.0. The memories' clock pins are taken off the tree
builder's macro tree and hung on the register tree after it, clocked ahead
of the core registers at FF for their 50 ps hold, as in 3.0
(``flow/cts_post.tcl``).

Power grid
~~~~~~~~~~

The grid is 3.0's: M5 and M6 every 5.4 um, M7 every 10.8 um, M8 supply pins
every 21.6 um, with the memories' own M5 straps and the register files' M7
straps. Without the notch every M8 strap runs the whole width, five for VDD
and six for VSS. A parent's M9 straps, one pair every 21.6 um with VDD from
5.4 um and VSS from 16.2 um as for the L, give 11 VDD and 10 VSS straps
across the die, which feed the block at 55 VDD and 60 VSS points, against
58 and 58 on the L. Every row is fed from above and below. The inner corner of the L, which held 3.0's worst
VDD point (1.66% at 1,105.92 MHz), is gone. The drop is expected to peak
over the bin row, where ten register files draw 5.9 mW each in their own
views along 175 um of the bottom edge and 3.0's worst VSS point (1.50%)
also lay. The eight capture banks draw about 4 mW each in sign-off's drop
analysis (their views' 2.97 mW and the locked 1.03 mW) spread over 221 um
under two VDD and two VSS straps, less per area than in 3.0's stacks. Expected
drop: about 1.5% on each rail, against the 2% limit.

Scan and spares
~~~~~~~~~~~~~~~

The 16 chains start and end at the test pins along the left edge and are
stitched by location after the first placement, as in 3.0. A DLLx1 lockup
latch goes wherever a chain passes from one clock tree to another, and no
chain ends on a synchronizer's first stage. Spare clusters follow 3.0's
plan: a cluster beside each region where fixes are likeliest (scorers,
decision, ring, configuration, ingest and FIFO), and fill clusters so that
no row lies more than 16 um from one. The plan's centres come from the
placed registers and rows, so they follow the new rows, and the floorplan
and spare checks hold the derivative's layout to them.

Goals of the rectangular derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - goal
   * - cell area
     - the wide derivative's 5,894 um2 at 1,105.92 MHz less its 73 um2 of
       wider buffer, plus about 57 um2 of buffers on the longer capture
       buses: about 5,880 um2
     - at most 6,050 um2
   * - standard-cell power on the workload at TT, 1,105.92 MHz
     - 3.0's 9.57 mW less some of the sizing that 1,228.8 MHz asked of it,
       plus about 0.2 mW for the longer write and read buses (0.16 mW for
       4.8 pF of write wire that changes every four cycles, 0.05 mW for
       1.9 pF of read wire): about 9.6 mW
     - at most 10.1 mW
   * - whole block, with 3.0's memory power (94.1 mW)
     - 103.7 mW
     - at most 104.2 mW
   * - SLVT share of cells
     - near the wide derivative's 5.8%, also built to 1,105.92 MHz
     - at most 10%
   * - hold-buffer share of the cell area
     - 3.0's 1.97%
     - at most 3.0%
   * - wire
     - 3.0's 325,708 um, plus about 47 um on each of 512 write-data and
       19 um on each of 512 read-data paths: about 359,000 um
     - none
   * - latency at the port, rate
     - 3.0's 1,080 cycles and 540,000 per second
     - at most 2,400 cycles, at least 540,000 per second
