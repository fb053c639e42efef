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
