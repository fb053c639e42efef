Verification
============

The engine is checked against a bit-exact reference model. The model in
``model/`` implements :doc:`algorithms` in Python, generates captures for each
technology with their expected records, and writes them to ``tests/cases/``.
The self-checking testbench in ``tb/`` drives the captures through the ports,
loads configurations through the ring and compares every record with the
model's.

Test cases
----------

``python3 model/gen_cases.py`` writes these files. Each starts with a comment
line that names the generator.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - file
     - content
   * - ``captures.hex``
     - 512 lines for each capture, one beat a line as 32 hex digits, most
       significant first. Capture c holds lines 512c to 512c+511.
   * - ``headers.hex``
     - One 8-digit header for each capture.
   * - ``configs.hex``
     - One 64-digit ring image for each configuration, bit 0 being the first
       bit shifted in. Configuration 0 holds the defaults.
   * - ``expected.hex``
     - One 16-digit record for each configuration and capture, at line
       cfg * NCAP + c, with the sequence bits 0.
   * - ``cases.svh``
     - ``NCAP`` and ``NCFG`` as localparams for the testbench, with
       ``NEDGE``, the first edge configuration ``EDGE_CONFIG`` and the
       edge captures ``EDGE_CAPTURE``.
   * - ``cases.txt``
     - The name and purpose of each capture and configuration.

Comment lines in the hex files start with ``//``, which ``$readmemh``
skips.

Edge configurations
-------------------

Six captures get a pair of edge configurations each, stored after the
plain configurations: configuration ``EDGE_CONFIG + 2i`` and the one after
it belong to capture ``EDGE_CAPTURE[i]``. The edge captures are a weak NR
30 kHz and a weak LTE capture whose peak windows wrap past the last bin
(with a small carrier offset, so that both the real and the imaginary
correlation count), and weak WCDMA, GSM FCCH, GSM and NB-IoT captures.
The weak GSM capture falls by 9 dB at sample 2,900, so that its burst edge
flag has a flip point below 256.

For each of the seven thresholds the generator finds the flip point of the
capture under the model, the two adjacent values at which the flag is set
and clear. The first configuration of a pair takes the set side of every
flag except ``fnb``, which it takes clear, and raises ``w30`` (or ``w15``
for a 15 kHz capture) to 130, so that the record shows that numerology's
peak bin. The second takes the other side of every flip point. A threshold
whose flag does not flip between 0 and 255 keeps its default.

Before writing the files the generator shows that small changes reach the
records. It recomputes every edge record with one alteration at a time and
stops with an error if an alteration changes none of them:

* bit 3 of ``I[n]*I[n+N]`` cleared for every n with n mod 4 = 1
* bit 2 of ``Q[n+N]`` inverted in the imaginary product for the same n
* the windows computed without the wrap
* the narrowband sums started at output 32 instead of 0

The first three are applied at 15 and at 30 kHz in turn.

It prints how many of the twelve edge records each alteration changes.
With the defaults in place of the edge configurations the check fails,
because the product-bit alteration at 30 kHz then changes no record.

Release 1.1
-----------

The generator with the floor test (release 1.1 on) keeps the six edge pairs and adds a
seventh, for ``lte_weak_tone``, placed at the flip point of its 15 kHz
floor, so there are 14 edge records. With the floor test a prefix flag is
clear at a threshold of 0 and can flip twice, so the generator scans every
threshold, takes the flip point that an edge case asks for (the peak's or
the floor's) and reads the set side from the flag. It stops if an edge pair
does not flip as intended. The alterations add the floor left out, the
floor one octave deeper, each flag taken with its own floor only, and
``P << floor_depth`` cut to 32 bits, each of which must change a record.
``make model-check`` runs the model's checks and compares the committed
cases with the generator's.

Stale-value run
---------------

Registers behind a closed clock gate keep the value of their last load.
The design holds that no output reads such a value outside the window in
which it is valid. The stale-value run shows this by simulation. After every
edge of a gate's source clock at which the gate stayed closed, it writes a
fresh random value into each register of the gate whose dead condition
holds, and it runs every test of the locked bench that way. A record that
depended on a deposited value would differ from the model's, and the bench
would fail.

The list of gated registers is made from the RTL at each run, so new gates
and new registers behind a gate are covered as soon as they appear.
``tests/stale/stale_gen.py`` elaborates the RTL with Yosys (``read_slang``),
keeps ``ratid_clock_gate`` as a black box and finds every flop whose clock
is the output of a gate. Flops that nothing reads, which are the loop
variables and function locals of clocked blocks, are left out. The
generator matches each gate and register with a row of
``tests/stale/groups.txt`` and writes two files into
``build/checks/stale/gen``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - file
     - content
   * - ``registers.txt``
     - Every gated register with its hierarchical name in the bench (such as
       ``ratid_tb.dut.u_prefix.u_scorer30.enter_word``), its width, its gate,
       the gate's source clock and its dead condition.
   * - ``ratid_stale.sv``
     - The module ``ratid_stale``, which the simulator runs as a second top
       beside ``ratid_tb`` and which reaches the registers through absolute
       names. It counts the deposits of each row and prints them at the end.

The check takes place 1 ps after each rising edge of the gate's ``clk``
input. A deposit is made when the gate's output is low and the dead
condition is exactly 1 at that time. The values come from ``$urandom``, and
the simulator is seeded with the test's own ``+seed`` (1 where the test has
none).

Running
~~~~~~~

Start the run from the project root::

   make stale

It copies the cases with ``make bench-cases``, runs the generator and then
every test of the ``plusargs`` list under ``bench`` in ``design.json``, with
``+period_ns`` taken from the first clock of that file. You can name another
design description with ``STALE_DESIGN`` and another table with
``STALE_GROUPS``. Four tests run at a time, each on one thread. The run
prints a line for each test as it ends and, at the end, the registers, bits
and deposits of each gate. Logs are in ``build/checks/stale/run/tests``.

The run fails when:

* a gate has no row in the table, or a row matches no gate;
* a row names a register that its gate does not clock, or a condition names
  a signal that does not exist;
* the generator finds no gated register;
* a test does not end with ``BENCH PASS``, times out, exits with an error or
  leaves out the counts of a row;
* a line of the module's output cannot be read;
* a row that is not ``never`` gets no deposit in the whole run.

To see that the run catches a real fault, run::

   make stale-fault

It copies the RTL into ``build/checks/stale/fault``, applies
``tests/stale/read_outside_valid.patch`` and requires ``make stale`` on the
copy to fail. The patch takes the record's score from ``best_score`` in the
push cycle, one cycle after the best stage's gate has closed, which is the
kind of read that the run is meant to find. The target then runs the plain
bench on the same copy and reports whether it passes.

The table
~~~~~~~~~

Each row of ``tests/stale/groups.txt`` has five columns, separated by
``|``: module, gate, registers, dead condition and a one-sentence reason. A
row covers every instance of its module, and a gate in a generate loop is
named by its instance name. The registers column is ``*`` for every register
of the gate that no other row names, or a list of register names. The dead
condition is one of these:

* ``closed``, for a pipeline stage whose registers are read only under its
  own valid. The gate staying closed is then the whole condition.
* ``never``, for registers that are read while the gate is closed and have
  no dead window. They get no deposit and are counted as held.
* An expression in backquotes, in the module's own signals. ``$index``
  stands for the loop index of a gate in a generate loop, and a name that
  starts with ``dut.`` is a signal elsewhere in the block. Such a condition
  gives the narrower window in which the design's protocol leaves the
  registers unread.

The rows of this release are in ``tests/stale/groups.txt``, one per gate
or group of registers, each with its reason.

Results
~~~~~~~

On the RTL of commit 7185fac, ``make stale`` passed all 12 tests in 12.3 s.
The generator found 58 gates and 248 gated registers (5,864 bits), 12 of
them (291 bits) never dead, and every other row got deposits, 148.9 million
in all. ``make stale-fault`` failed all 12 tests on the patched copy, on
which the plain bench passes all 12.

The wide-memory derivative runs with its own table
(``tests/stale/groups_wide.txt``), which adds the two gates of its capture
buffer: the s2 word is dead outside the two cycles after its load, and
the upper halves outside the one cycle after theirs. ``make VARIANT=wide
stale`` passed all 12 tests with 62 gates and 248 gated registers (5,991
bits), 147.2 million deposits in all, 0.48 million of them into the s2
word and 1.25 million into the upper halves. Both new rows get their
deposits only after edges on which their gate is closed, so the run would
miss a buffer that read them at the wrong time only when that time falls
after such an edge.

The rectangular derivative has 3.0's RTL and runs with 3.0's table
(``make VARIANT=rect stale``, with ``design_rect.json``), in ``make
signoff`` as for the other two blocks.

Each narrower condition was checked once by setting its row to ``closed``
and running the table again. Every such row then failed the run, most of
them in all 12 tests. The ingest header and the FIFO entries failed only in
``scan_clock``, where the capture port runs 1:1 with the core, the head
record in 4 tests and the tail record in ``backpressure``. Five rows whose
first conditions were narrower passed as ``closed`` and now read so (the
scorer datapath, the rest of the scorer's step state, the reference, the
test product and the modulus product).

Gates read while closed
~~~~~~~~~~~~~~~~~~~~~~~

The RTL was not changed. These registers have no dead window, because they
are read while their gate is closed and hold state from one candidate to
the next:

* ``ratid_replay``: ``read_count`` and ``rep_count`` wrap to zero at the end
  of a replay, and the next replay counts on from that zero.
* ``ratid_prefix_correlator``, ``u_sample_gate``: ``file`` and ``row`` wrap
  to zero at the last bin, and the next candidate advances from them.
* ``ratid_prefix_scorer``: ``running`` and ``active`` hold the zero of an
  idle scorer and open their own gates.
* ``ratid_config_copy``: ``cfg_reg`` is the configuration in force, which
  every start reads.
* ``ratid_ring``: ``update_reg`` is copied into the core again after every
  core reset.

These registers are read while their gate is closed, inside a window that
the protocol bounds:

* The ingest header and the FIFO entries, until the capture buffer pops
  them on the core side.
* The capture buffer's headers, until their candidate starts. The contexts
  and the decision's ``nb_flags0`` and ``nb_flags1``, until the record of
  their set is pushed.
* The decimator's carries ``pending1``, ``pending2`` and ``pending3``,
  between the blocks of one candidate.
* The decimator's ``out_index``, ``out_i`` and ``out_q``. The narrowband
  tests read them in the fold cycle and again in the cycle after it, which
  ``out_valid`` does not mark. This holds only because a block ends every
  other cycle with four lanes.
* The narrowband tests' ``first_output``, ``window_end``, ``first_window``
  and ``last_output``, which the third stage reads two cycles after their
  load, and ``previous_i`` and ``previous_q_negated``, which the next output
  reads. This holds only because the decimated outputs come every other
  cycle.
* The narrowband tests' running sums, the kept results of the line detector
  and the tests, the window extremes, the line power, the scaled ``Es`` and
  the scaled ``a``, until the steps that use them have ended.
* The scorer's ``set`` until ``done``, and its window count during a run.
* The result queue's head and tail records while they are valid and
  ``res_ready`` is low.

Limits
~~~~~~

The run covers only what the 12 tests exercise. A condition that is wider
than the truth passes unnoticed where the deposited value never reaches a
record in these tests. The conditions that name ``dut.`` signals depend on
the protocol of other units (the replay's ``bin_busy`` and the narrowband
tests' strobes) and must follow them when those units change. Memories
written on a gated clock are not supported, and the generator stops with an
error if it finds one.
