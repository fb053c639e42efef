Testbench
=========

The testbench ``ratid_tb`` drives the engine only through its ports. It sends
the reference model's captures on the capture port, loads configurations
through the ring and compares every record with the model's expected record
for the configuration that was in force. It is self-checking: each run ends
with the line ``BENCH PASS``, or prints ``BENCH FAIL`` with the reason at the
first faults and stops after five.

Organisation
------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - content
   * - ``tb/ratid_tb.sv``
     - Top: clocks, the engine as ``dut``, resets and the sequence of each run.
   * - ``tb/ratid_capture_source.sv``
     - Capture source, with optional random gaps. It holds ``cap_valid`` and
       the beat until the beat is taken, and drives noise on ``cap_data`` in
       gaps and on ``cap_header`` after beat 0.
   * - ``tb/ratid_ring_driver.sv``
     - Ring driver. It shifts a 256-bit image bit 0 first and then pulses
       ``ring_update`` once, keeps a model of ``ring_sr`` and compares
       ``ring_dout`` with it at every ``ring_clk`` edge.
   * - ``tb/ratid_result_checker.sv``
     - Result checker. It drives ``res_ready`` (high, in random bursts or held
       low), checks every record and measures latency.
   * - ``tb/ratid_bench_pkg.sv``
     - Case sizes from ``tests/cases/cases.svh``, the queue of expected
       records, the configuration timeline and the fault count.

The bench reads ``captures.hex``, ``headers.hex``, ``configs.hex`` and
``expected.hex`` from ``tests/cases/`` relative to the project root, so you
must start it from there. It uses no DPI, overrides no parameter, writes no
file and reads only the ports of ``dut``.

Running
-------

Build once and run each plusarg set from the project root::

   verilator --binary --timing -Wno-fatal -j 3 -Irtl -Itests/cases \
     --top-module ratid_tb --Mdir build/tb/obj -o ratid_sim \
     tb/*.sv tb/models/*.v rtl/*.v rtl/macros/*.v
   build/tb/obj/ratid_sim +test=stalls +seed=2 +period_ns=0.9042

``+test`` names the run and ``+seed`` seeds the bench's own random
generator, so a run draws the same traffic in every simulator.
``+period_ns`` sets the ``core_clk`` period (default 0.9042). The bench also
runs in the four-state simulator with the same files and plusargs.

Clocks and inputs
-----------------

``core_clk`` and ``cap_clk`` come from one process, so their rising edges
fall in the same time step and ``cap_clk`` is exactly four core periods.
``ring_clk`` runs at 20 ns with its first edge at 7.319 ns, which never
meets a core edge. ``scan_clk`` runs at 10 ns, and ``scan_mode``,
``scan_en`` and ``scan_in`` are held at 0, except in the ``scan_clock``
run. Inputs change on the clock edge after the engine has sampled them. Reset pins change 0.3 core periods after
a core edge, in a chosen core cycle of the capture cycle, and never on a
clock edge.

In the ``scan_clock`` run the bench stops ``core_clk``, ``cap_clk`` and
``ring_clk`` low after the first reset, selects the clock muxes with
``scan_mode`` high and ``scan_en`` low, and then clocks every domain of the
engine and of the bench from ``scan_clk`` at 10 ns. The capture port then
runs 1:1 with the core instead of 1:4.

Every run except ``all_resets`` starts by asserting all three resets for 98
core cycles (long enough for four ``ring_clk`` cycles). The checks that
concern outputs during a reset start only after this first reset, because
the engine's state is unknown before it.

Checks
------

Each capture whose 512 beats are all taken adds an expected record to a
queue, with the capture's header and the core cycle at which beat 511 was
taken. A capture interrupted by ``cap_rst_n`` adds nothing. A capture in
flight when ``core_rst_n`` is asserted adds nothing either, although the
source sends its remaining beats. At ``core_rst_n`` the queue is emptied and
the sequence count restarts.

A beat counts as taken at a ``cap_clk`` edge at which ``cap_valid`` and
``cap_ready`` are high and neither ``cap_rst_n`` nor ``core_rst_n`` is low.
This follows the rule that no beat is taken at or after the first edge at
which a reset is seen.

Every record taken must equal the next expected record in bits 63:3, with
its header from beat 0 and its sequence bits equal to the count of records
since ``core_rst_n``, modulo 8. A record with nothing outstanding is an
error, and so is an expected record still missing 12,000 core cycles after
the source has finished.

Configuration
~~~~~~~~~~~~~

The bench keeps a timeline of configuration events: each ``ring_clk`` edge
that takes ``ring_update``, and each release of ``ring_rst_n`` (which brings
back configuration 0). A candidate starts (P0) at or after the cycle in which
its beat 511 was taken, at most 330 core cycles later, and at least 1,024
cycles before its record. Every configuration in force at some point of that
window is allowed, where a configuration stays possible for 42 cycles after
the next event. The record must equal the expected record of one allowed
configuration. Once a record has matched a later event, no record may match
an earlier one. Records that start near a load are printed with all the
configurations they were allowed.

Some captures give the same record under every configuration (in the
current cases only 11, the zero capture). The runs that test configurations
therefore feed only captures whose records differ between configurations.

Port rules
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - rule
     - check
   * - Record held
     - While ``res_ready`` is low, ``res_valid`` stays high and ``res_data``
       does not change.
   * - Outputs known
     - ``cap_ready`` and ``res_valid`` are never X after the first reset, and
       ``res_data`` never while ``res_valid`` is high.
   * - ``cap_ready`` in reset
     - Low after every ``cap_clk`` edge at which either reset pin was low.
   * - ``cap_ready`` after reset
     - High again within four ``cap_clk`` cycles of the later release, seen
       at the fifth edge at the latest.
   * - ``res_valid`` in reset
     - Low from the third ``core_clk`` edge of ``core_rst_n``, which allows
       for the extra register after the synchronizer.
   * - Outstanding captures
     - At most four captures taken whole and not yet reported.
   * - Latency
     - At most 1,402 core cycles from the edge that took beat 511 to the edge
       at which ``res_valid`` rose with the record. This is checked for every
       record during whose whole latency ``res_ready`` stayed high. The
       bound is the 330 cycles allowed for the start plus the 1,072 cycles
       from the start to the record, so it also shows a beat 511 released
       too early. It lies well inside the limit of 2,400 and holds at any
       clock ratio.
   * - Ring
     - ``ring_dout`` equals the last bit of the modelled ring at every edge.
   * - Capture port stuck
     - A beat not taken for 6,000 ``cap_clk`` cycles is an error.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - plusargs
     - what happens
   * - ``+test=workload``
     - Twelve captures at full rate with ``res_ready`` high. ``cap_ready``
       must stay high from the first beat. Prints ``FIGURE
       candidates_per_second`` (records after the first over the core cycles
       between the first and the last, times 1,105.92e6) and ``FIGURE
       latency_cycles`` (the largest latency), and fails below 540,000.
   * - ``+test=stalls +seed=1``, ``+seed=2``
     - All captures in random order with random gaps (15% of beats), random
       ``res_ready`` bursts and random configuration loads.
   * - ``+test=config``
     - Six loads of configurations 1 to 3 during traffic, three back to back
       with each update on the next image's first shift, three after random
       pauses, so that the updates land at different points of the
       candidates.
   * - ``+test=core_reset``
     - ``core_rst_n`` for 8 ``cap_clk`` cycles at beat 200 after one load, at
       beat 200 after two more loads, and during a held record (the record is
       lost and ``res_valid`` must fall). The source keeps its framing, and
       the records after each reset follow the last load and restart the
       sequence at 0.
   * - ``+test=cap_reset``
     - ``cap_rst_n`` for 8 ``cap_clk`` cycles at beat 200 after one and after
       two completed captures, and three core cycles after a beat 511, while
       that capture waits for the replay ahead. The source restarts with a
       new capture, and every other record must arrive in order.
   * - ``+test=ring_reset``
     - ``ring_rst_n`` for 4 ``ring_clk`` cycles after one load, for 5 us after
       two loads while captures continue, and during a shift at bit 100.
       Candidates that start during a reset use the configuration loaded
       before it, and later ones configuration 0.
   * - ``+test=all_resets +seed=5``
     - Random inputs on every port from the unknown start for a random time,
       then all three resets together at their minimum lengths, then four
       captures with gaps, stalls and one load.
   * - ``+test=backpressure``
     - ``res_ready`` low for 6,500 core cycles at full source rate. The engine
       must offer a record without ``res_ready`` and stop the capture port.
       After the stall no record is lost and all new ones meet the latency.
   * - ``+test=phases``
     - For each of the four core cycles of a capture cycle: ``core_rst_n`` at
       beat 200 and a whole capture, ``cap_rst_n`` at beat 200 and a whole
       capture, and ``ring_rst_n``. Each reset is released in another core
       cycle of the capture cycle than it was asserted in, so every release
       phase is covered too.
   * - ``+test=edges``
     - Each of the six edge captures under both of its edge configurations
       (see :doc:`verification`), one load and one capture at a time. Every
       flag of these records sits one threshold step from its flip point.
   * - ``+test=scan_clock``
     - Scan clocking as described above. Each edge capture is sent three
       times back to back under its first edge configuration, with 20% gaps
       and random ``res_ready`` stalls. At 1:1 the replay cannot keep up, so
       the crossing FIFO fills and holds unread beats while the source
       changes ``cap_data``. Every rule above is checked. The start bound
       of the latency rule is met only because the ingest holds beat 511,
       since the replay falls behind at this rate.

In every reset case the source keeps ``cap_valid`` high and the checker keeps
``res_ready`` high across the release, so the first access happens in the
first cycle that the port allows.

Coverage of the design review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - finding
     - runs
   * - 1
     - ``workload`` and every run with more than two captures, which rewrite
       each capture set.
   * - 2
     - ``core_reset``, ``cap_reset`` and ``phases``.
   * - 3
     - ``ring_reset`` and ``core_reset`` (after one and after two loads, and
       during a shift).
   * - 4
     - ``config``, ``stalls``, and the header check on every record.
   * - 5
     - ``backpressure``.
   * - 6
     - ``core_reset`` (reset during a held record) and the four-state runs.
   * - 7
     - Every record in every run.
   * - 12
     - ``core_reset`` and ``phases``.
   * - 13
     - ``cap_reset``.
   * - 15
     - ``core_reset`` (``res_valid`` in reset).
   * - 16
     - ``ring_reset``.

Findings 8 to 11 and 14 concern the layout and timing and are covered by the
flow's checks, not by the testbench.

Mutation analysis
-----------------

Most records carry flags and a peak bin only, after the window sums have
been narrowed by 8 bits, so a small error in a product or a sum rarely
changes a record under ordinary thresholds. The edge configurations put
every threshold one step from the flip point of its own capture, and the
edge captures are weak (rms 10), so that one step of a narrowed sum is
large against the threshold step. The first configuration of each pair
shows the peak bin of the capture's numerology in the offset field, and
the second shows the 15 kHz peak bin through the NB-IoT decision.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - kind of fault
     - runs
     - how it shows
   * - A bit of a correlator product or of a sample at its input
     - ``edges``, ``scan_clock``, ``stalls``
     - A flag at its flip point changes, or the peak bin moves.
   * - Window wrap of a prefix scorer
     - ``edges``, ``scan_clock``, ``stalls``
     - Captures ``nr30_wrap`` (peak bin 132) and ``lte10_wrap`` (peak bin
       265) have their peak in a window that wraps past the last bin.
   * - Narrowband sums restarted or cut short
     - ``edges``, ``scan_clock``
     - ``fnb``, ``fcm`` or ``ffc`` at its flip point changes.
   * - Crossing FIFO entry written while it holds an unread beat
     - ``scan_clock``
     - A beat is replaced by the held beat or by gap noise, which changes
       a weak capture's record.
   * - Clock mux input in scan mode
     - ``scan_clock``
     - A domain without a clock stops the port or the ring, and records go
       missing.
   * - Beat 511 released while the replay ahead has more than 300 cycles
       left
     - ``scan_clock``
     - The capture starts late and its record misses the latency bound.

The faults below cannot be seen at the ports, so they are left as known
weaknesses.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - fault
     - reason
   * - Read enable of a bin register file stuck high
     - The file then reads every cycle, but every user takes the read data
       only in the cycle after a read that it issued, with the same
       address. The data that reach the scorer and the correlator are the
       same.
   * - Edge detector of the configuration copy inverted (``toggle_seen``)
     - ``cfg`` is then copied from ``ring_upd`` in nearly every cycle instead
       of once after each toggle. Since ``ring_upd`` changes only with a
       toggle, ``cfg`` takes the new value about four core cycles earlier,
       which lies inside the 40 cycles in which either configuration is
       allowed. The ring reset and the core reset block or force the copy
       in the same way as in the design.
   * - Bin-set term of ``start_soon`` stuck true
     - The bin set of the next candidate is always free by then. Its last
       decision comes 1,071 cycles after its start, and the replay-ending
       term holds beat 511 until at least 1,747 cycles after that start.
   * - Line detector's ``fw`` register loaded in every cycle but the
       compare cycle
     - ``line_power`` and the reference are final from the compare cycle
       on, so ``fw`` holds the same value one cycle later, well before the
       narrowband tests end and the decision reads it.
   * - Reset value of the 15 kHz scorer's ``byte_valid`` inverted
     - The spurious strobe after a reset only advances ``window_count``,
       which every start clears, while the gated datapath clock is closed.
   * - Reset term of the 15 kHz scorer's ``product_valid`` stuck inactive
     - ``core_rst`` is the reset synchronizer's retiming register, which
       is high at two or more core_clk edges in a row whenever it is high
       at all: after the pin is released the synchronizer still holds
       ``release_n[1]`` low for two edges. At the first of them
       ``product_valid`` takes ``sum_valid`` instead of 0, but
       ``scaled_valid`` is held at 0 by the same reset at both edges, so
       the value goes no further; at the second ``product_valid`` takes
       the cleared ``sum_valid``. From the end of every reset on it is 0,
       as in the design. A reset of one edge arises only where
       ``scan_mode`` falls in the last cycle of a reset, which no
       functional run does.
   * - Reset term of the narrowband tests' ``step`` stuck inactive
     - ``step`` is read only while ``running`` is high. The reset clears
       ``running``, and ``running`` rises only with ``sums_done``, which
       clears ``step`` in the same edge, so the reset value of ``step`` is
       never used.
   * - Threshold product updated in steps 4 and 5 as well
     - ``scaled_a`` takes ``thr_cm * a`` at the edge at which the first
       extra update acts, so it still gets the finished product, and step 6
       restarts the product.
   * - Line detector's reference update enabled in steps 14 and 15 as
       well (``step < 4'd14`` stuck true, number 97 of sign-off's draw on
       the 2.0 RTL and 94 on the 2.1 RTL)
     - Counted from the cycle in which ``sums_done`` is high (cycle 0),
       steps 0 to 15 run in cycles 1 to 16, and the product of each step
       is added into ``reference`` at the end of the cycle two steps
       later. Step 0 clears it at the end of cycle 3, ``scaled_es`` is
       copied at the end of cycle 7, step 6 clears it again at the end of
       cycle 9 and the last product of step 13 goes in at the end of cycle
       16. ``compare`` is high in cycle 17, so ``fw`` is loaded at the end
       of cycle 17 from the finished value. The two extra additions act at
       the end of cycles 17 and 18, the first at the same edge as the load
       of ``fw``, and spoil only a value that has been read. The next
       candidate clears the reference in its own cycle 3, before its copy
       and its compare, and this holds also when a new ``sums_done`` or a
       core reset cuts a run short. A core reset opens the clock gates and
       may load ``scaled_es`` from a spoiled reference, but every candidate
       copies it again in cycle 7, before the partial product of step 6 is
       formed from it. ``fw`` and ``power`` are therefore the same in every
       cycle, and the decision, which takes ``fw`` with ``nb_done`` (cycle
       22 in the ``edges`` run), sees no change.

The last row was checked in three ways. All twelve runs pass on the
mutated RTL, including ``edges``, in which ``wcdma_weak`` is compared at
``thr_w`` 26 and 27, one step either side of its flip point. A trace of
that run shows the same reference at every compare as in the design and a
reference 16 times larger two cycles later. A formal proof shows that
``fw`` never differs. Its miter (``tests/formal/line_detector_miter.v``)
contains the line detector's RTL at the chip's four lanes, with each of
its nine clock gates modelled as an enable that opens on the gate's enable,
a core reset or ``scan_en``. Beside it is a copy of the mutant's reference
path, from ``reference_update`` to ``fw``, on the same enables, which
shares every other register with the design. Both copies start from any
state that they share. Because ``power`` is not part of the reference
path, it is the same register in both copies.

Every input is free except ``scan_en``, which the proof holds at 0, as
functional mode requires (see ``doc/interface.rst``). A high ``scan_en``
opens every clock gate of the line detector at once, so pulses of it in
functional mode would make the mutant visible. One pulse after the extra
additions copies the spoiled reference into ``scaled_es``, and pulses in
cycles 6 to 8 of the next candidate carry it through the reference into
the ``scaled_es`` that steps 7 to 13 multiply. A cover run with
``scan_en`` free reaches a differing ``fw`` in this way.

You run the proof with ``make proof``, or on its own with
``make -f tests/formal/formal.mk proof``. The target first turns the
clock gates of ``rtl/ratid_line_detector.v`` into enables, from the list of
instances and enables in ``FORMAL_GATES`` of ``tests/formal/formal.mk``.
It compares the result with the miter's design copy and stops if the RTL
has changed (seen on a copy whose ``scaled_es`` gate opened on
``reference_update``). It then runs the tasks of
``tests/formal/mutant97.sby`` in ``build/formal/``:

.. list-table::
   :header-rows: 1

   * - Task
     - Engine
     - Property
     - Result
   * - ``control``
     - PDR (``abc pdr``)
     - The mutant adds writes to ``reference`` but no clearing ones,
       nothing reads ``reference`` between an extra write and the next
       clearing write, and no added partial product is formed from a
       ``scaled_es`` that a reset loaded from such a ``reference``
     - proved
   * - ``data``
     - k-induction at depth 4 (``smtbmc`` with Yices)
     - ``reference`` and ``scaled_es`` are equal wherever they are not
       stale, the partial product in every add cycle, and ``fw`` always
     - proved
   * - ``cover``
     - bounded (``smtbmc`` with Yices)
     - The two references differ
     - reached at step 3

The negative variant (``NEGATIVE`` defined) drops the update of step 13
in place of the mutation. The target passes only if both tasks fail on it
and a cover trace shows ``fw`` differing. In the recorded run, both tasks
fail on the first control assertion at step 2 (the data task on the
partial product as well), ``fw`` differs at step 4, and the whole target
takes about 15 s. A missing tool, a time-out (600 s for each task) or an
undecided result fails the target. Note that the proof covers the RTL
with the gates as enables, not their latches or the netlist.

The clock gate of a crossing FIFO entry stuck open shows only while the
FIFO holds unread beats. At 1:4 this does not happen: the ingest holds
beat 511 until its capture can start within 300 cycles, so a capture
never begins to write into a set that is still replayed while the
streams hold three banks. Only the ``scan_clock`` run reaches that case.

The prefix floor test
---------------------

Release 1.1 added the prefix floor test and its ring field ``floor_depth``
(bits 124:122, default 3), and from release 2.0 it is part of ``rtl/``. A
prefix flag is set only when both the 15 kHz and the 30 kHz floor are met.
The testbench keeps its organisation, its checks and its twelve runs. It
loads the 125-bit ring layout, reads the cases with the floor test and
uses the ``config`` run to show that ``floor_depth`` works and that every
candidate takes it from its own snapshot.

Case files
~~~~~~~~~~

The bench reads ``captures.hex``, ``headers.hex``, ``configs.hex`` and
``expected.hex`` from ``tests/cases``. The path is set once, as
``CASE_DIR`` in ``tb/ratid_bench_pkg.sv``. You must start the bench from the
repository root and give the same folder as the include path for
``cases.svh``::

   verilator --binary --timing -Wno-fatal -j 3 \
     -Itests/cases --top-module ratid_tb \
     --Mdir build/tb/obj -o ratid_sim \
     tb/*.sv tb/models/*.v rtl/*.v rtl/macros/*.v
   build/tb/obj/ratid_sim +test=config

The bench fills ``expected.hex`` with ones before it reads it. It fails
when a record is missing or when the file holds more than ``NCFG * NCAP``
records, so a ``cases.svh`` from other cases cannot pass.

Configuration ring
~~~~~~~~~~~~~~~~~~

``ring_upd`` takes ``ring_sr[124:0]``, and bits 255 to 125 are unused. The
package gives the layout (``RING_BITS``, ``CONFIG_BITS``, ``DEPTH_LSB``)
and the reset value of ``ring_upd`` (``CONFIG_DEFAULTS``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - rule
   * - Configuration 0
     - Bits 124:0 of the first image in ``configs.hex`` must equal the
       reset value of ``ring_upd``, because every ``ring_rst_n`` release
       is entered in the timeline as a load of configuration 0.
   * - Unused bits
     - The driver replaces bits 255 to 125 of every image with its own
       random bits before it shifts the image in. The records must still
       follow the configuration, and ``ring_dout`` must still follow the
       ring model.

Runs
~~~~

The 1.1 cases add ten tone captures and two cells with a tone (captures 25
to 36). Only the zero capture (11) gives the same record under every
configuration. The runs below changed, and the others are as in release
1.0.1.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - plusargs
     - what happens
   * - ``+test=stalls +seed=1``, ``+seed=2``
     - All 37 captures in random order, with random loads that include
       configurations 3, 6 and 7. The time limit is 2.8 us a capture plus
       20 us, because 80 us no longer covers 37 captures with gaps and
       stalls.
   * - ``+test=config``
     - Loads configurations 1 to 7 back to back, then 6 down to 0 with
       random pauses, with captures at full rate. Then it walks between
       configuration 0 and the configurations that change
       ``floor_depth`` alone (6 with depth 0 and 7 with depth 7), and
       ends with every capture under configuration 7.
   * - ``+test=edges``
     - Seven edge captures. ``lte_weak_tone`` (33) is placed at the flip
       point of its 15 kHz floor.
   * - ``+test=scan_clock``
     - The same seven edge captures, three copies each, then the depth
       step described below: each capture whose records differ between
       configurations 7 and 6 twice, with configuration 6 loaded while the
       first copy is scored.

Each step of the walk loads a depth between candidates and sends a capture
whose records differ between that depth and the one before. The next depth
is then updated 600 core cycles after beat 511 of a capture that tells the
two depths apart, while that candidate runs. Every other step sends one
more capture, so that the steps fall on both context sets. The walk covers
all six ordered pairs of the three depths. The bench picks the captures
from ``expected.hex`` when the run starts.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - depths
     - captures whose records differ
   * - 3 and 0 (configurations 0 and 6)
     - 34, 35
   * - 3 and 7 (configurations 0 and 7)
     - 6, 8, 23, 33
   * - 0 and 7 (configurations 6 and 7)
     - 6, 8, 23, 33, 34, 35

Coverage of the prefix floor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rows below come from RTL mutants of the floor logic, run by ``make
floor-mutants`` (``tests/mutants/floor.mk``). Each mutant is a small patch
in ``tests/mutants/floor/``, named after its fault, and the first line of
the patch says what it changes. For each patch the target copies ``rtl/``
to ``build/floor-mutants/NAME/rtl``, applies the patch, compiles the bench
with Verilator in the same way as under Running, and starts every run
listed in ``design.json`` from the repository root with
``+period_ns=0.9042`` and a time-out of 300 s. A run fails when its log has
no ``BENCH PASS`` line, and a mutant is caught when at least one run fails.
The unmodified RTL is compiled and run first and must pass every run. The
target prints one line for each mutant and writes
``build/floor-mutants/results.csv``.

The target fails when a mutant survives, unless
``tests/mutants/floor/survivors.txt`` gives the argument for it, and also
on a patch that does not apply, a compile error, a missing log or a listed
survivor that is caught. It uses four cores, because the compile takes four
jobs and the runs go one at a time. ``make floor-mutants-selftest`` shows
that the runner fails on an empty patch, which comes out as a survivor, and
on a patch that does not apply.

The set holds 31 mutants. A full run compiles the bench 32 times and starts
384 runs. It took 651 s and 694 s in two runs on four cores, depending on
the other load of the machine, and nearly all of that time goes into the
compiles. 29 mutants are caught and two survive, both argued under Known
weaknesses.

In scan clocking the next candidate starts while the scorers still run on
the one before, for the last few dozen windows of each numerology. The
``scan_clock`` run therefore ends with one more step. For each capture whose
records differ between the deepest and the shallowest floor (configurations
7 and 6, captures 6, 8, 23, 33, 34 and 35), it loads configuration 7, sends
the capture twice back to back and updates configuration 6, which was
shifted in beforehand, 600 core cycles after the first copy's beat 511. The
first copy must give its record under configuration 7 and the second its
record under configuration 6. This adds about 180 us to the run. At 1:4
two candidates never overlap in this way.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - mutant
     - runs that catch it
     - how it shows
   * - ``floor_left_out``: floor test left out, flags from the peak alone
       as in 1.0.1
     - all twelve
     - A tone capture sets its prefix flags again, for example
       ``gsm_fcch`` (7) under configuration 0, or ``lte_tone_m4db`` (35)
       in ``all_resets``.
   * - ``floor_left_out_of_code``: floor left out of the decision only
     - ``stalls`` (both seeds), ``config``, ``ring_reset``,
       ``all_resets``, ``edges``, ``scan_clock``
     - The code and score follow the peak while the flag bits stay clear.
       ``tone_3m2`` (15) is reported as OFDM 15 kHz with offset 188.
   * - ``floor_left_out_of_flags``: floor left out of the record's flag
       bits only
     - all twelve
     - Bits f15 and f30 of a tone capture are set while code and score
       are right, for example ``gsm_fcch`` (7).
   * - ``floor15_left_out``: the 30 kHz floor alone for both flags
     - ``stalls`` (seed 1), ``config``, ``all_resets``, ``edges``
     - ``lte_tone_m4db`` (35) under configuration 0 and ``lte_weak_tone``
       (33) under configuration 21 miss only their 15 kHz floor and set
       both flags.
   * - ``floor30_left_out``: the 15 kHz floor alone for both flags
     - ``stalls`` (seed 2), ``config``, ``scan_clock``
     - ``gsm_burst`` (8) under configuration 7 and ``lte_tone_m4db`` (35)
       under configuration 11 miss only their 30 kHz floor and set both
       flags.
   * - ``own_floor_only``: each flag taken with its own floor only
     - ``stalls`` (both seeds), ``config``, ``all_resets``, ``edges``,
       ``scan_clock``
     - A capture that meets one floor keeps the flag of that numerology.
       ``lte_tone_m4db`` (35) comes out as NR 30 kHz under configuration
       0, and ``gsm_burst`` (8) and ``lte_weak_tone`` (33) set one flag.
   * - ``floors_swapped``: ``floor15`` and ``floor30`` each loaded from
       the other scorer
     - ``edges``, ``scan_clock``
     - The 30 kHz scorer ends first, so ``floor30`` takes the 15 kHz floor
       before its last windows. ``lte_weak_tone`` (33) meets its 15 kHz
       floor only in those windows at configuration 20 and loses its
       OFDM 15 kHz decision.
   * - ``floor_other_set``: the decision takes the floors of the other
       set
     - all twelve
     - Each candidate reads the floors of the candidate before. The first
       one of a run reads those of the unused set, which start at 0 in
       Verilator, so ``lte10_a`` (0) or the first cell of the run loses
       its flag.
   * - ``floor_not_cleared``: floor bit not cleared by the first window
       of a candidate
     - all but ``phases``
     - After a candidate that met its floors, a tone capture in the same
       set sets its flags again, for example ``gsm_fcch`` (7).
   * - ``floor_never_set``: the sticky floor bit never set
     - all twelve
     - No prefix flag is ever set, so the first cell of the run loses its
       decision.
   * - ``floor_last_window``: floor bit from the last window alone
     - all twelve
     - The last window of most cells does not meet the floor in both
       numerologies, so ``lte10_a`` (0) or the first cell of the run
       loses its flag.
   * - ``compare_or_equal``: ``<`` of the floor compare turned into ``<=``
     - none
     - Survives, see Known weaknesses.
   * - ``compare_without_low``: floor compared with T less its low part
     - ``stalls`` (both seeds), ``config``, ``phases``, ``edges``,
       ``scan_clock``
     - The weak ``nr30_wrap`` (19) misses its floor and loses its NR 30
       kHz decision under configurations 0, 6 and 8.
   * - ``power_window_late``: floor compare with the power of the window
       before
     - none
     - Survives, see Known weaknesses.
   * - ``power_shift_32_bits``: ``P << floor_depth`` cut to 32 bits
     - ``config``
     - ``tone_fullscale`` (36) meets its floors under configuration 7 and
       comes out as OFDM 15 kHz. Only the last part of the run sends it
       at depth 7.
   * - ``depth_deeper``: P shifted by ``floor_depth`` + 1
     - ``workload``, ``config``, ``cap_reset``, ``backpressure``,
       ``edges``, ``scan_clock``
     - ``gsm_burst`` (8) under configuration 0 misses its floor and loses
       both flags, and ``lte_weak_tone`` (33) changes at configuration 20.
   * - ``depth_shallower``: P shifted by ``floor_depth`` - 1, and by 0 at
       depth 0
     - ``stalls`` (seed 1), ``config``, ``all_resets``, ``edges``,
       ``scan_clock``
     - ``lte_tone_m4db`` (35) under configuration 0 meets its floors and
       comes out as OFDM 15 kHz, ``gsm`` (6) under configuration 7 keeps
       its flags and ``lte_weak_tone`` (33) changes at configuration 21.
   * - ``depth_other_set``: depth from the other set's snapshot
     - ``config``, ``scan_clock``
     - In the depth walk ``gsm_step_weak`` (23) under configuration 6
       takes depth 7 from the set of the candidate before and loses its
       flags.
   * - ``depth30_other_set``: the same in the 30 kHz scorer alone
     - ``config``, ``scan_clock``
     - ``gsm_step_weak`` (23) under configuration 6 misses its 30 kHz
       floor at depth 7.
   * - ``depth_not_held``: depth loaded in every cycle from the set being
       started
     - ``scan_clock``
     - Only in the last step: the first copy of ``gsm_burst`` (8) under
       configuration 7 meets its floors in its last windows at depth 0,
       taken from the second copy's snapshot, and sets its flags.
   * - ``depth_from_cfg``: depth from ``cfg`` instead of the snapshot
     - ``config``, ``scan_clock``
     - The update in the middle of a candidate reaches ``cfg`` before the
       scorers start, so ``gsm_step_weak`` (23) under configuration 6
       follows depth 7.
   * - ``depth_bits_123_121``: depth from bits 123:121
     - all but ``all_resets`` and ``phases``
     - Configuration 0 reads depth 6, so ``gsm_burst`` (8) loses its
       flags.
   * - ``depth_bits_125_123``: update register takes the depth from ring
       bits 125:123
     - ``stalls`` (both seeds), ``config``, ``edges``, ``scan_clock``
     - The random unused bit 125 becomes the top bit, so configuration 0
       reads depth 1 or 5. ``gsm`` (6), ``lte_weak_tone`` (33) and
       ``nr_weak_tone`` (34) change under configurations 3, 7, 14, 20 and
       21.
   * - ``depth_bits_123_122``: two bits wide, top bit read as 0
     - ``config``, ``scan_clock``
     - Only depth 7 is read wrong, as 3, so ``lte_weak_tone`` (33) and
       ``gsm`` (6) keep their flags under configuration 7.
   * - ``depth_bits_124_123``: two bits wide, bottom bit read as 0
     - ``stalls`` (seed 1), ``config``, ``all_resets``, ``edges``,
       ``scan_clock``
     - Depth 3 is read as 2 and 7 as 6, which shows as for
       ``depth_shallower``.
   * - ``depth_bits_reversed``: bit 122 read as the top bit
     - all but ``all_resets`` and ``phases``
     - Depth 3 is read as 6, so ``gsm_burst`` (8) under configuration 0
       loses its flags.
   * - ``depth_held_at_3``: depth held at the default in both scorers
     - ``config``, ``scan_clock``
     - ``nr_weak_tone`` (34) under configuration 3 (depth 1) and ``gsm``
       (6) under configuration 7 follow depth 3.
   * - ``ring_default_depth_2``: reset value of ``floor_depth`` 2
     - ``all_resets``
     - Configuration 0 loaded through the ring still has depth 3, so only
       a capture after a ring reset shows it. ``lte_tone_m4db`` (35), the
       second capture of ``all_resets``, meets its floors at depth 2.
   * - ``ring_default_depth_4``: reset value of ``floor_depth`` 4
     - ``workload``, ``cap_reset``, ``backpressure``
     - These runs load no configuration, and ``gsm_burst`` (8) loses its
       flags at depth 4.
   * - ``copy_122_bits``: configuration copy left at 122 bits
     - ``stalls`` (both seeds), ``config``, ``all_resets``, ``edges``,
       ``scan_clock``
     - ``cfg`` reads depth 0, so ``lte_tone_m4db`` (35) under
       configuration 0 and ``gsm`` (6) under configuration 7 set their
       flags.
   * - ``context0_122_bits``: snapshot of set 0 left at 122 bits
     - ``stalls`` (both seeds), ``config``
     - Only set 0 reads depth 0, so ``gsm`` (6) under configuration 7 or
       ``lte_weak_tone`` (33) under configuration 21 sets its flags when
       it falls on set 0.

Known weaknesses
~~~~~~~~~~~~~~~~

Two mutants survive every run. The target passes with them only because
``survivors.txt`` gives the argument for each.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - mutant
     - reason
   * - ``compare_or_equal``
     - A floor bit changes only when no window has ``P << floor_depth``
       below T and some window has the two equal. In the cases this holds
       only for the zero capture (11), where both are 0 in every window
       under every configuration. Its peak score is 0, so its flags stay
       clear either way. The reference model finds 11 equal windows in
       other captures, and each of those floors is already met by another
       window. A tone followed by zero samples would show the fault, and
       the cases hold no such capture.
   * - ``power_window_late``
     - The power of the window before changes a floor bit in 6 of the 814
       pairs of capture and configuration (capture 35 under configurations
       0, 1, 4, 14 and 15, capture 34 under configuration 2). In each of
       them the other floor is missed or the peak is not above 0, so no
       expected record changes. For window 0 the mutant reads the power of
       the partial window before it, which the model takes in the same
       way.

The tone captures at 3 dB do not set their prefix flags even at depth 0,
so depths 3 and 0 differ on ``nr_weak_tone`` (34) and ``lte_tone_m4db``
(35) alone. Few captures lie within one depth step of their floor (see the
table above).

Several mutants are caught by one run or by one capture only.
``depth_not_held`` shows only in the last step of ``scan_clock``,
``power_shift_32_bits`` only in the last part of ``config``,
``ring_default_depth_2`` only in ``all_resets``, and ``floors_swapped`` only
through ``lte_weak_tone`` (33) at configuration 20.

With seed 3 the ``all_resets`` run drew captures 11, 1, 12 and 2, and none
of their records depends on the floor test. A record depends on it when the
reference model gives another record with the floor test left out, under
the configuration that the run's log names for that record. 84 of the
seeds 1 to 100 draw such a capture, and the ``floor_left_out`` mutant fails
exactly those seeds. From release 2.0 the run used seed 60, which drew
``lte10_a`` (0) and ``lte_tone_m4db`` (35) under the reset value of the
ring. With the cases of release 2.0.1 seed 60 draws captures 33 and 11
under the reset value and 26 and 35 under configuration 15, and the floor
mutant ``ring_default_depth_2`` survived every run, on the 2.0.1 RTL as on
the gated one. The run now uses seed 5. It draws ``lte_tone_m4db`` (35) and
capture 30 under the reset value, before its load, and captures 24 and 36
under configuration 18 after it, with a prefix flag set in capture 24's
record. Seed 5 is the smallest seed that sends capture 35 under the reset
value, and its run fails on ``ring_default_depth_2`` (capture 35 is
reported as OFDM at offset 110); seeds 2, 17 and 33, which send capture 34
there, do not.

The bench cannot see which context set a candidate uses. The walk relies on
the sets taking turns, and the extra capture in every other step covers
either order.

With memories that go unknown on an idle edge, as the kit's do, both
capture buffers drive s1 and s2 unknown in the last words of a pass (s1
from w = 896, s2 from w = 768), though ``data_valid`` is high. The bench
passes every test with such memories on both blocks, so no record depends
on these words, but nothing at the buffer's ports marks them invalid. See
the runs with unknown memory reads below.

On the 2.0 RTL, sign-off's draw left six survivors (numbers 7, 18, 90,
97, 100 and 108; runs/signoff-10.rst), with number 102 set aside by
sign-off's own rule (a change of scan mode only). The gated RTL of 2.1
changes the draw. It leaves seven or eight survivors (numbers 7, 16, 90,
94, 96, 103 and 109, and in some runs 98; runs/signoff-15.rst): the six
faults of 2.0, the reset term of the narrowband tests' ``step`` (109),
and the threshold product updated in steps 4 and 5 as well (98). Sign-off
sets number 98 aside by its own rule and redraws it in some runs (the
release run and CI) and counts it as a survivor in others (the record run
of the same commit). All of them are faults of the table of faults that
cannot be seen at the ports, and none lies in the floor logic.
``make floor-mutants`` covers that logic apart from the draw.

The RTL of 3.0 changes the draw again. Sign-off's runs at 1,228.8 MHz on
the build of commit 54ebec2, whose RTL is that of 3.0 (runs/signoff-16.rst),
and in the first release run of 3.0 (runs/signoff-17.rst) left nine
survivors. At 1,105.92 MHz the same draw leaves eight: the bench takes its
period from the design description, and there the ``stalls`` run with
seed 2 catches mutant 0. Seven are the faults of 2.1 under new numbers: 7, 16,
90, 94 and 96 as before, 100 (the threshold product updated in steps 4 and
5 as well) and 105 (the bin-set term of ``start_soon``). Two are new:

* 99, the reset term of the 15 kHz scorer's ``product_valid`` stuck
  inactive, which cannot be seen at the ports (table above);
* 0, bit 12 of lane 2's Q square in the line detector stuck at 0
  (``square_q[42]``). This fault can be seen at the ports: it takes 4,096
  from the power and adds it to the real line sum for each lane-2 Q
  sample of magnitude 64 to 90 or 111 to 127. It survives all twelve runs
  because no record of the locked cases changes with it. The bench is
  locked, so the unit test below is the better test that catches it.

Unit test of the line detector
------------------------------

``tests/unit/line_detector_tb.sv`` drives ``ratid_line_detector`` alone,
at four lanes (the engine's) and at two, and compares its outputs with a
reference that the test computes from the samples it sends:

* ``power`` against the sum of all squares, modulo 2^28;
* ``fw`` against ``line_power * 4096 > thr_w * es * es``, where
  ``line_power`` is the sum of the squared magnitudes of the narrowed real
  and imaginary line sums and ``es`` is ``power[27:12]``.

Each of the 40 captures streams 4,096 samples with random gaps in
``in_valid``. Half of them draw samples from the whole 8-bit range, so that
every bit of every square that can be 1 is set (the test checks this);
the other half put a chip-rate line into the energy of noise. ``thr_w`` is
set with each capture's last beat, within two steps of that capture's flip
point where it lies inside the field, and the test fails unless ``fw``
takes both values. Half the captures follow the one before without a gap,
so that a result is checked while the next capture streams.

``make unit`` runs it at four and two lanes with seed 1; ``make
unit-fault`` runs it on a copy with mutant 0's fault
(``tests/unit/square_bit_stuck.patch``), and passes only if the test fails
there with a power mismatch. Both run in CI. The test holds ``scan_en`` at
0 and resets only at its start; sign-off's draw, which is sign-off's own,
still counts mutant 0 as a survivor.

Unit test of the derivative's capture buffer
--------------------------------------------

``tests/unit/capture_buffer_tb.sv`` drives the wide-memory derivative's
``ratid_capture_buffer`` (``rtl/wide/``) alone, with the project's memory
model, and keeps its own reference: two capture sets of 512 words of 128
bits, the write beat and set (stepped by the buffer's ``pop``), the
``full`` flags and the header of each set. Passes are issued as the replay
issues them at four lanes (pairs in consecutive cycles, passes back to
back or after gaps, each started only on ``full`` of its set).

Every cycle it checks:

* ``data_valid`` three cycles after each issue, ``data_set``, and s0, s1
  and s2 against the pass's copy of its set taken at word 0 (s1 for
  w < 896, s2 for w < 768), so that a word replaced before its last read
  fails;
* ``pop`` against the admission rule, both ways: a full set takes a write
  only while it is replayed and only below the pair that s0 reads, and no
  write may take a bank that a read of the coming edge holds (the s2 read
  of the issue before, the s0 and s1 reads of the issue two before);
* ``full``, ``write_set`` and ``replay_header``;
* the issue pattern, with two assertions (pairs in consecutive cycles,
  passes start at even words), which fail at two lanes.

Five phases of 20,000 cycles send beats in bursts of one a cycle, one
every four cycles (the port's full rate) and at random, with ``core_rst``
at the start and four capture resets in a capture and four in a pass (into
the set being replayed). A sixth phase places one-cycle capture resets in
each cycle of a read pair (see below), and a last phase of 20,000 cycles
at the port's rate follows it. With seed 1 it runs 141,701 cycles, 99
passes and 21,048 writes into a replayed set, of which 494 met the s2
read's bank and 20,885 the s0 or s1 read's. The run fails if any of these
cases was never reached. ``make unit`` runs it; ``make unit-fault`` runs it on a copy whose
clash test leaves out the s2 read (``tests/unit/clash_without_s2.patch``)
and passes only if the test fails there on a write that takes that read's
bank. Both run in CI.

Its weaknesses:

* The project's memory model holds its output while ``ce_in`` is low, and
  the kit's goes unknown. With the project's model a buffer that took a
  memory output two cycles after its read fails only at the five pairs
  where X repeats (p = 63, 127, 191, 255 and 319). The run with unknown
  idle reads below fails it at the first pair.
* Resets at the set switch and while a write waits on a clash are not
  placed on purpose.
* Three changes pass because no behaviour at the ports changes with them:
  ``<=`` in place of ``<`` in the below-the-pair rule (a write of the
  current pair always meets a read of its bank on that edge), the gate of
  the upper halves held open, and a replaying test without
  ``active_plan`` (``read_word`` rests at 0 between passes).

Sign-off's draw on the wide-memory derivative (``signoff/ratid_wide.toml``,
release run of 3.1) leaves eight survivors, and each is a fault of 3.0's
draw at 1,105.92 MHz under a new number: 7, 16, 90, 93 (3.0's 94), 95
(96), 98 (99), 99 (100) and 104 (105), argued above. None lies in
``rtl/wide/``. Six faults fell in the new files, and the bench caught
five: the s0 read enable of a bank stuck at 1, ``b_set`` inverted in the
s1 read enable, stage A's valid inverted at the load of stage B,
``data_set`` stuck at 1, and the capture reset held on the write beat.
Sign-off set the sixth aside by its own rule, an address bit inverted at
the pin of one memory, which reads and writes the same rows and so cannot
be seen.

``make bench`` runs the bench, coverage and sign-off's mutants on
``rtl/``, and CI runs it.

Capture resets in each cycle of a pair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sixth phase takes a pair at its even issue t and raises
``capture_rst_core`` for one cycle at t, t+1, t+2, t+3 or t+4, the five
cycles of the derivative's read schedule. Each cycle is placed nine times,
six times in mid-pass (w = 64 to 960) and three times at the last pair of
a pass (w = 1,022), where the later cycles of the pair do not overlap the
next pair's t and t+2 unless a pass follows at once. The test waits up to
2,000 cycles for a capture into the replayed set and then takes any pair.
A reset counts only when its pair was found, and the test fails if any
cycle has no count in mid-pass or at the last pair.

In every cycle with the reset high the test also counts the pairs whose
even issue lies 0 to 4 cycles back, from its own issue history. Since pairs
in a pass follow every two cycles, a reset at t of one pair is also at t+2
and t+4 of the two before it. The test prints both counts:

.. list-table::
   :header-rows: 1

   * - cycle of the pair
     - t
     - t+1
     - t+2
     - t+3
     - t+4
   * - placed in mid-pass
     - 6
     - 6
     - 6
     - 6
     - 6
   * - placed at the last pair
     - 3
     - 3
     - 3
     - 3
     - 3
   * - reset cycles seen, all resets
     - 32
     - 21
     - 34
     - 24
     - 36

These are the derivative's counts with seed 1. The random resets of the
other phases, which last one to three cycles, are in the last row too. 36
of the 45 placed resets came while the replayed set was being written.
3.0's run (below) places the same resets, and there its buffer has no pairs.

Unit test of 3.0's capture buffer
---------------------------------

``tests/unit/capture_buffer_base_tb.sv`` runs the same test on 3.0's
``ratid_capture_buffer`` (``rtl/``, eight ``fakeram_256x64``) by setting
its parameter ``WIDE`` to 0. The reference, the traffic and the checks are
the derivative's, with 3.0's rules in their place:

* the data come two cycles after the issue, for every issue;
* word w lies in bank (w + w/128) mod 4, and a beat in the banks of its
  two words;
* a write into the replayed set is refused while a read of the coming edge
  (s0, s1 for w < 896, s2 for w < 768 of the issue before) takes either
  bank of its beat. Since a beat takes two of the four banks and the three
  reads take three, such a write waits until s2 has ended.

With seed 1 it runs 149,931 cycles, 105 passes and 7,817 writes into a
replayed set, with 10,183 clashes on the s2 read's bank and 23,045 on the
s0 or s1 read's. The two-lane replay is not run, because the test expects
``data_valid`` only with an issue and 3.0's buffer raises it through a
pass.

Runs with unknown memory reads
------------------------------

The kit's memory models drive their read data unknown after a clock edge
without a read, where the project's models in ``rtl/macros/`` hold it. The
file ``tests/xmem/memories.v`` contains models of ``fakeram_256x64``,
``fakeram_256x128`` and ``fakeregfile_128x64`` that behave like the kit's:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - model
     - read data after a clock edge
   * - ``fakeram_256x64``, ``fakeram_256x128``
     - ``rd_out`` is unknown after an edge with ``ce_in`` low. A read with
       ``we_in`` high returns the old word, as in the project's model.
   * - ``fakeregfile_128x64``
     - ``rdata_out`` is unknown after an edge of ``rclk`` with ``ren_in``
       low. Writes are the project's.

The models are compiled only with ``RATID_MEMORY_X`` defined. A file list
takes ``+define+RATID_MEMORY_X tests/xmem/memories.v`` in place of
``rtl/macros/*.v``, so ``rtl/macros/`` is left as it is. The bench's file
list is written by ``tests/xmem/bench_run.py`` from the design description
(``design.json`` or ``design_wide.json``) in the way of the stale-value
run, with the X models in place of the macros.

``make xmem`` runs the following, each with seed 1 and a result line of its
own, and fails if any of them fails:

.. list-table::
   :header-rows: 1
   :widths: 30 18 22 14 16

   * - run
     - block
     - memories
     - result
     - seconds
   * - ``unit-wide-x``, buffer unit test
     - derivative
     - X models
     - PASS
     - 0.3
   * - ``unit-base``, buffer unit test
     - 3.0
     - project's
     - PASS
     - 0.2
   * - ``unit-base-x``, buffer unit test
     - 3.0
     - X models
     - PASS
     - 0.2
   * - ``bench-base-x``, ``+test=workload``
     - 3.0
     - X models
     - PASS
     - 0.6
   * - ``bench-wide-x``, ``+test=workload``
     - derivative
     - X models
     - PASS
     - 0.8

``make xmem-bench-all`` runs all twelve tests of the bench on both blocks
with the X models, one at a time. All 24 passed, in 0.4 to 1.8 s each.
Both need the ``include tests/xmem/xmem.mk`` line in the ``Makefile``, or
``make -f Makefile -f tests/xmem/xmem.mk``.

``make xmem-fault`` shows that the X-model runs can fail. It runs the unit
test on two patched copies in ``build/xmem/fault``:

* the derivative's buffer with s0's high half taken from the memory at t+4
  in place of register H0 (``tests/xmem/s0_high_late.patch``). The X-model
  run must fail on an unknown s0 word 1, at the first pair. The same copy
  with the project's model is run as well and fails only at s0 word 127
  with a wrong word, at the first pair where the next pair's s2 read takes
  bank X;
* 3.0's buffer without the s2 read (``tests/xmem/without_s2_read.patch``).
  The X-model run must fail on an unknown s2 word 256.

No run with the X models failed. The s1 and s2 outputs of both buffers are
unknown with them after their streams end (s1 from w = 896, s2 from
w = 768) while ``data_valid`` is high. The unit test counts these words
and does not fail on them: with seed 1, 12,304 s1 and 21,298 s2 words on
the derivative, and 13,389 and 19,063 on 3.0. The replay registers them
into ``rep_s1`` and ``rep_s2``, and no bench test with the X models gives
an unknown or changed record.

These runs leave out:

* the unit test of the line detector, which has no memory;
* the four-state reset check, the stale-value runs, the scan and netlist
  simulations, coverage and sign-off's bench and mutants, which all use
  the project's models;
* the register file model in the unit tests, which have none (only the
  bench runs take it);
* seeds other than 1, and the two-lane replay;
* the kit's other behaviour (unknown data from an unknown address or
  enable, timing and the output after a write).
