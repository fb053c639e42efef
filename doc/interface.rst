Interface of the RAT identification engine
==========================================

The engine ``ratid`` takes one capture of 4,096 complex samples at a time on
its capture port and returns one 64-bit result record for it on its result
port. A configuration ring sets the thresholds and weights of the tests. This
document gives everything that is seen at the ports and in the registers that
a user can reach, fully enough to write a model or a testbench from. The
algorithms that turn a capture into a record are given in
:doc:`algorithms`.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 66

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - Main clock, 1,105.92 MHz (period 904.2 ps).
   * - ``cap_clk``
     - in
     -
     - Capture clock, 276.48 MHz. Synchronous to ``core_clk`` at 1:4, with
       rising edges aligned at the pins.
   * - ``ring_clk``
     - in
     -
     - Configuration ring clock, 50 MHz, asynchronous to the others. It may
       stop between loads: the configuration stays in force and the next
       load is taken.
   * - ``scan_clk``
     - in
     -
     - Scan shift clock, 100 MHz. Used only while ``scan_mode`` is high.
   * - ``core_rst_n``
     - in
     - async
     - Reset of the ``core_clk`` domain, active low.
   * - ``cap_rst_n``
     - in
     - async
     - Reset of the capture interface, active low. The capture source is
       reset by the same signal.
   * - ``ring_rst_n``
     - in
     - async
     - Reset of the configuration ring, active low.
   * - ``cap_data[127:0]``
     - in
     - cap_clk
     - Eight samples of one beat. Sample j is in bits 16j+15 to 16j, with I
       in the low byte and Q in the high byte, both two's complement.
   * - ``cap_header[31:0]``
     - in
     - cap_clk
     - Capture header. Sampled with the first beat of a capture only.
   * - ``cap_valid``
     - in
     - cap_clk
     - The source offers a beat.
   * - ``cap_ready``
     - out
     - cap_clk
     - The engine accepts a beat. Driven straight from a register.
   * - ``res_data[63:0]``
     - out
     - core_clk
     - Result record. Driven straight from a register.
   * - ``res_valid``
     - out
     - core_clk
     - A record is offered. Driven straight from a register.
   * - ``res_ready``
     - in
     - core_clk
     - The search controller accepts the record.
   * - ``ring_din``
     - in
     - ring_clk
     - Serial configuration data.
   * - ``ring_shift``
     - in
     - ring_clk
     - Shifts the ring by one bit.
   * - ``ring_update``
     - in
     - ring_clk
     - Copies the ring into the update register.
   * - ``ring_dout``
     - out
     - ring_clk
     - Last bit of the ring, for daisy chaining.
   * - ``scan_mode``
     - in
     - static
     - High in scan shift mode. Must be low in functional mode.
   * - ``scan_en``
     - in
     - static
     - Scan enable. High in shift mode, low in functional mode.
   * - ``scan_in[15:0]``
     - in
     - scan_clk
     - Scan chain inputs.
   * - ``scan_out[15:0]``
     - out
     - scan_clk
     - Scan chain outputs. Tied low in the RTL; the chains are stitched in
       the layout.

Every transfer on a valid/ready port happens at a rising clock edge at which
both valid and ready are high. The source must hold ``cap_valid`` and the
beat until it is accepted, and the engine holds ``res_valid`` and the record
until it is accepted. Either side may raise its signal without waiting for
the other.

Capture port
------------

A capture is 512 beats, beat 0 first. Beat b carries samples 8b to 8b+7 of
the capture, sample 8b+j in bits 16j+15 to 16j. ``cap_header`` is taken from
beat 0 and ignored on the other beats. The engine counts beats itself, so
there is no first or last marker on the port. At most one beat is accepted
per ``cap_clk`` cycle. At full rate a capture takes 512 ``cap_clk`` cycles,
which is 2,048 ``core_clk`` cycles.

``cap_ready`` is low only in these cases:

* while ``cap_rst_n`` or ``core_rst_n`` is asserted, and for up to four
  ``cap_clk`` cycles after the later of their releases;
* while the four-beat crossing FIFO has no room;
* while the capture set that the current capture writes still holds data
  that the replay has not read (see `Capture buffer rules`_);
* for the last beat of a capture (beat 511), until that capture can start
  processing within 300 ``core_clk`` cycles. This holds when no earlier
  capture is waiting, the replay ahead has at most 300 cycles left, and the
  result queue has a free slot for the new candidate.

After each of the last three cases ends, ``cap_ready`` rises within two
``cap_clk`` cycles.

In steady state at full rate ``cap_ready`` stays high.

Result port
-----------

One record is sent for every capture that was accepted whole, except those
that a reset discards, in the order of the captures. Records are held in a queue of two. A capture starts
processing only when it can reserve a queue slot, so a stalled ``res_ready``
stops the capture port after at most two records and two buffered captures.

.. list-table:: Result record
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - content
   * - 63:32
     - header
     - ``cap_header`` of the capture's beat 0.
   * - 31:29
     - code
     - Technology: 0 none, 1 GSM, 2 WCDMA, 3 OFDM at 15 kHz (LTE or NR),
       4 NR at 30 kHz, 5 NB-IoT. Codes 6 and 7 are not used.
   * - 28:20
     - offset
     - Timing offset in four-sample bins: the 15 kHz peak bin (0 to 273)
       for codes 3 and 5, the 30 kHz peak bin (0 to 136) for code 4, and 0
       otherwise.
   * - 19:10
     - score
     - Score of the chosen technology, 0 for code 0.
   * - 9:3
     - flags
     - Test outcomes: bit 9 ``f15``, bit 8 ``f30``, bit 7 ``fw``, bit 6
       ``fnb``, bit 5 ``fcm``, bit 4 ``ffc``, bit 3 ``fbe``.
   * - 2:0
     - sequence
     - Count of records sent since the last ``core_rst_n``, modulo 8. The
       first record after a reset carries 0.

The first record's latency is the time from the acceptance of the
capture's beat 511 to the edge at which ``res_valid`` rises with that record.
It is at most 2,400 ``core_clk`` cycles while ``res_ready`` is high and the
capture port runs at most at full rate. Release 3.0 takes 1,080 cycles on
the testbench's workload (release 2.1: 1,078), because the 15 kHz scorer and
the decision each gained a pipeline stage for the 1,228.8 MHz grade. That is
977 ns at 1,105.92 MHz and 879 ns at 1,228.8 MHz. The wide-memory
derivative (``ratid_wide``) answers one cycle later from its capture
buffer and takes 1,081 cycles, 977 ns at 1,105.92 MHz. The rectangular
derivative (``ratid_rect``) is 3.0's RTL and takes 1,080 cycles. The three
blocks sustain the port's rate of 540,000 candidates per second at
1,105.92 MHz, and every other figure of this page holds for each of them.

Configuration ring
------------------

The ring is a 256-bit shift register ``ring_sr`` on ``ring_clk``. At a
rising edge of ``ring_clk``:

* with ``ring_shift`` high, ``ring_sr`` becomes ``{ring_din, ring_sr[255:1]}``;
* with ``ring_update`` high, the update register ``ring_upd`` takes
  ``ring_sr[124:0]`` as it was before the edge, and the update toggle flips
  (``ring_sr[121:0]`` in release 1.0.1).

Both can happen at the same edge. ``ring_dout`` is ``ring_sr[0]``. After
``ring_rst_n`` rises, hold ``ring_shift`` and ``ring_update`` low for four
``ring_clk`` edges: the ring ignores both at the first three edges, and at
the fourth when its reset synchronizer's first stage resolves late. To load
a configuration, shift in 256 bits, bit 0 first, and then raise
``ring_update`` for one ``ring_clk`` cycle. Bits 255 to 125 pass through the
ring and are not used (bits 255 to 122 in release 1.0.1). Two ``ring_update`` pulses must be at least one
``ring_clk`` cycle apart, which any sequence of single-cycle pulses meets.

The core domain copies ``ring_upd`` into its own configuration register
``cfg`` in three cases: within eight ``core_clk`` cycles after each update
toggle, once after ``core_rst_n`` is released, and once after ``ring_rst_n``
is released. Each candidate takes a snapshot of ``cfg`` when it starts
processing (P0, see :doc:`plan`) and uses only that snapshot, so a record
always follows one whole configuration. A configuration is in force for
every candidate that starts at least 40 ``core_clk`` cycles after the
``ring_clk`` edge that took ``ring_update``.

.. list-table:: Configuration fields
   :header-rows: 1
   :widths: 12 14 10 64

   * - bits
     - field
     - default
     - use
   * - 7:0
     - ``thr15``
     - 40
     - 15 kHz prefix threshold, in 1/1024
   * - 15:8
     - ``thr30``
     - 40
     - 30 kHz prefix threshold, in 1/1024
   * - 23:16
     - ``thr_w``
     - 13
     - WCDMA chip-rate line threshold (default 16 up to release 2.0)
   * - 31:24
     - ``thr_nb``
     - 96
     - narrowband energy ratio threshold
   * - 39:32
     - ``thr_cm``
     - 96
     - constant-modulus threshold
   * - 47:40
     - ``thr_fc``
     - 28
     - FCCH tone threshold
   * - 55:48
     - ``thr_be``
     - 64
     - burst edge threshold
   * - 63:56
     - ``w15``
     - 100
     - weight of the 15 kHz prefix test
   * - 71:64
     - ``w30``
     - 100
     - weight of the 30 kHz prefix test
   * - 79:72
     - ``w_wcdma``
     - 100
     - weight of WCDMA
   * - 87:80
     - ``w_gsm``
     - 100
     - weight of GSM
   * - 95:88
     - ``w_fcch``
     - 20
     - bonus for the FCCH tone
   * - 103:96
     - ``w_burst``
     - 10
     - bonus for burst edges
   * - 111:104
     - ``w_nbiot``
     - 110
     - weight of NB-IoT
   * - 121:112
     - ``min_score``
     - 50
     - least score of a decision
   * - 124:122
     - ``floor_depth``
     - 3
     - prefix floor depth, in octaves under the prefix thresholds (from
       release 1.1; see :doc:`algorithms`)

All fields are unsigned. ``ring_sr`` resets to all zeros and ``ring_upd`` to
the defaults above. The defaults are those of release 2.0.1; release 2.0
and earlier reset ``thr_w`` to 16 and are otherwise the same.

From release 1.1 a ``thr15`` or ``thr30`` of 0 clears both prefix flags,
because no window can lie under a threshold of 0. An image written for
release 1.0.1 carries 0 in bits 124:122 and so selects a floor depth of 0,
which rejects fewer tones: write 3 there to keep the default.

Resets
------

Each reset pin clears a two-stage synchronizer at once and is released
through it, and one more register in each clock domain that it reaches
retimes it. The logic of a domain is reset at the second rising edge of its
clock after the pin falls, and works again from the fourth or fifth rising
edge after the pin rises.
All clocks must run while a reset is asserted. A reset shorter than its
minimum length has no defined effect.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - reset
     - minimum length
     - what it clears
   * - ``core_rst_n``
     - 8 ``cap_clk`` cycles (28.9 ns)
     - The whole ``core_clk`` domain: replay, detectors, bin set and capture
       set state, the write-set selector, contexts, the result queue
       (records in it are lost, ``res_valid`` goes low), the sequence count
       and ``cfg``, which takes ``ring_upd`` in every cycle of the reset and
       once more after its release unless a ring reset lasts then. A core
       reset that ends during a ring reset so leaves ``cfg`` at
       ``ring_upd``, which holds the defaults from the second ``ring_clk``
       edge of the ring reset. The
       crossing FIFO is cleared on both sides. The ingest's beat count is
       kept, so that framing with the source is not lost: the capture in
       flight is discarded, and the beats that remain of it are accepted
       and dropped until the next beat 0.
   * - ``cap_rst_n``
     - 8 ``cap_clk`` cycles (28.9 ns)
     - The ingest (beat count, header register, ``cap_ready``), the crossing
       FIFO on both sides and the write pointer of the capture in flight,
       which restarts in the same capture set. Completed captures, the
       write-set selector, the replay and everything after it are kept.
       The source is reset by the same signal and starts again with a beat
       0.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles (80 ns)
     - ``ring_sr`` (to zeros), ``ring_upd`` (to the defaults) and the update
       toggle. The core ignores the toggle while the reset lasts, and copies
       the defaults once after release; they are in force for every
       candidate that starts at least 40 ``core_clk`` cycles after the
       release. Outside a core reset, ``cfg`` is kept while the ring reset
       lasts; during a core reset it takes ``ring_upd`` in every cycle.

A port never accepts a transfer while the logic behind it is in reset.
``res_valid`` and ``ring_dout`` fall at the second rising edge of their
clock after the pin falls. ``cap_ready`` falls at the first or the second
rising ``cap_clk`` edge after ``cap_rst_n`` or ``core_rst_n`` falls. The
core side of the crossing FIFO is reset at the second rising ``core_clk``
edge, and when that comes before the first ``cap_clk`` edge, the FIFO can
read full at that ``cap_clk`` edge and ``cap_ready`` falls there. A transfer
at the edge at which its output falls, or at the one before it, is still
taken. A beat so transferred, beat 511 included, belongs to the capture in
flight, which is discarded. ``cap_ready`` stays low from the second rising
``cap_clk`` edge after ``cap_rst_n`` or ``core_rst_n`` falls until the
``cap_clk`` domain works again after the later release, and ``res_valid``
stays low from the second rising ``core_clk`` edge after ``core_rst_n``
falls until the ``core_clk`` domain works again. The first access after a
reset is the first edge with ``cap_valid`` and ``cap_ready`` high (or
``res_valid`` and ``res_ready``), and it is taken like any other.

In scan shift mode (``scan_mode`` high) the synchronized resets are held
inactive, so that shifting is not disturbed by a reset pin.

Shared resources and their order
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - requests that meet
     - outcome
   * - Replay read and ingest write on one capture bank in one cycle
     - The read is served; the write waits in the crossing FIFO.
   * - Ingest write to a capture set that the replay still reads
     - Allowed only for words below the lowest word that the replay still
       needs; other words wait.
   * - Capture k+2 while capture k waits in the same set, not yet started
     - The write waits, the FIFO fills and ``cap_ready`` falls.
   * - Correlator update and scorer read on one bin memory
     - Cannot meet: each numerology's scoring starts from a flag raised
       after its last bin write.
   * - ``ring_update`` while a candidate is in flight
     - The candidate keeps its snapshot; the new configuration applies
       from a later P0.
   * - ``ring_shift`` and ``ring_update`` at one edge
     - The update takes the ring as it was before the shift.
   * - Record completion and ``res_ready`` at one edge
     - Both happen; the queue never holds more than two records.
   * - Copy of ``ring_upd`` while ``ring_update`` changes it
     - Cannot happen after an update toggle. A copy after a reset that
       meets an update is repeated by that update's toggle.

Scan
----

In shift mode ``scan_mode`` and ``scan_en`` are high and every register is
clocked by ``scan_clk``. Clock gates are transparent. The sixteen chains run
from ``scan_in[i]`` to ``scan_out[i]``. ASAP7's scan flop has only an
inverted output, so a chain inverts at every stage that is not followed by
an inverter; the chain order and polarity are reported by the layout flow.
The reset synchronizers are not in the chains.
