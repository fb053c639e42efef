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
     - ``NCAP`` and ``NCFG`` as localparams, for the testbench.
   * - ``cases.txt``
     - The name and purpose of each capture and configuration.

Comment lines in the hex files start with ``//``, which ``$readmemh``
skips.
