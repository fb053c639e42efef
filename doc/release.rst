Release 1.0.1
=============

Release 1.0.1 of ``ratid`` is the layout that the build makes from commit
d2b6a3c. It changes the layout in two places and the hand-off views in
one: every output is driven by a buffer at its pin, the memory grids
keep the core straps 0.54 um from each memory, and each timing model now
comes as a late and an early view. A whole sign-off run with ``--record``
on the layout of commit 53ec094 (``runs/signoff-06.rst``) gave SIGNOFF
PASS with nothing pending. Commit d2b6a3c only adds a supply connection at
placement and mends the floorplan check; the layout it builds has the same
netlist and SPEF and the same GDS but for its time stamps, its views are
byte for byte the committed ones, and ``signoff run signoff/ratid.toml
--release`` passed on it. The RTL is the same as in 1.0.

What changed since 1.0
----------------------

* Port buffers at the outputs (``flow/port_buffers.tcl``). In 1.0 the
  scan outputs had no buffer and ``scan_out[2]`` ran 300 um from its last
  flop, with 41.5 fF of wire and a 360 ps slew at the pin. Now the largest
  wire at an output is 1.3 fF.
* The timing models' clock-to-output (``runs/views-01.rst``). 1.0's
  models were up to 15 ps short of the block's late clock-to-output on
  ``scan_out`` (read at the whole load) and up to 28 ps above its earliest
  arrival. The writer leaves out the wire after the last cell and writes
  one arc from the latest path. The port buffers mend the first. An
  early view per mode and corner, generated from the block's earliest
  arrivals (``flow/early_view.tcl``), mends the second, and is read with
  ``read_liberty -min``. ``make views-check`` now reads the tables at the
  model's pin capacitance plus the parent's load, as a parent's timer
  does, and passes every arc of both views within 3 ps or 1%.
* The memory grids' halo is 0.54 um in place of 1.08 um, because the rail
  beside each lower capture bank had no via up for up to 43 um.
* The port buffers are kept from the repair after global routing.
* Mutant 97 is analysed: it cannot change a record at the ports
  (:doc:`testbench`).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup, worst (func SS)
     - +20.2 ps
     - no violation
   * - hold, worst (shift FF)
     - +3.1 ps
     - no violation
   * - static drop, VDD and VSS (estimate)
     - 1.07% and 1.52%
     - at most 2%
   * - SLVT share of cells
     - 11.8%
     - at most 28%
   * - skew at SS (core, cap, ring)
     - 31.1, 32.0, 24.9 ps
     - at most 80 ps
   * - insertion at SS (core, cap, ring)
     - 210.3, 231.6, 211.3 ps
     - at most 350 ps
   * - hold buffers
     - 2.92% of the standard-cell area
     - under 10%
   * - latency after the last beat
     - 1,078 cycles
     - at most 2,400
   * - workload
     - 540,000 candidates/s
     - at least 540,000
   * - outline
     - 215.838 x 143.910 um, 31,061 um2
     - at most 31,061.3 um2
   * - power on the workload at TT (estimate)
     - 106.9 mW
     -
   * - cells after synthesis, placed standard cells
     - 32,136 and 37,644
     -

Views
-----

As in 1.0 (below), with the early models added: ``ratid_<mode>_<corner>.lib``
is the late model and ``ratid_<mode>_<corner>_early.lib`` the early one, for
``func`` and ``shift`` at SS, TT and FF. Both are built and committed in
``views/``, and sign-off's ``rebuilt`` check proved the twelve files and the
LEF equal to the ones that the signing run's layout gave.

Known limitations
-----------------

* At the default thresholds WCDMA is detected with about 1 dB of margin.
* A DC or in-band tone sets both prefix flags and decodes as GSM or OFDM.
* The memories have typical-only timing and power views, so the memory
  paths' timing, the power and the drop are estimates.
* One SPEF serves every corner.
* Seven mutants of sign-off's draw survive (numbers 7, 18, 90, 97, 100,
  102 and 108). None can be seen at the ports (:doc:`testbench`).
* The bench's latency bound is tied to the pipeline's depth.
* The timing models carry no on-chip variation; the parent derates them.
* Hold in shift mode at FF has 3.1 ps of slack at the capture inputs.

Release 1.0
===========

Release 1.0 of ``ratid`` is the layout that the build makes from commit
ab106fc. A whole sign-off run with ``--record`` on that layout
(``runs/signoff-04.rst``) gave SIGNOFF PASS with nothing pending, and
``signoff run signoff/ratid.toml --release`` passed on it. A whole ``make
signoff`` from a clean checkout of ab106fc rebuilt the layout from
scratch and gave the same verdict, with its figures within the record.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup, worst (func SS)
     - +29.1 ps
     - no violation
   * - hold, worst (shift FF)
     - +4.0 ps
     - no violation
   * - static drop, VDD and VSS (estimate)
     - 1.31% and 1.57%
     - at most 2%
   * - SLVT share of cells
     - 17.8%
     - at most 28%
   * - skew at SS (core, cap, ring)
     - 36.2, 11.9, 15.5 ps
     - at most 80 ps
   * - insertion at SS (core, cap, ring)
     - 221.9, 227.7, 206.8 ps
     - at most 350 ps
   * - hold buffers
     - 3.02% of the standard-cell area
     - under 10%
   * - latency after the last beat
     - 1,078 cycles
     - at most 2,400
   * - workload
     - 540,000 candidates/s
     - at least 540,000
   * - outline
     - 215.838 x 143.910 um, 31,061 um2
     - at most 31,061.3 um2
   * - power on the workload at TT (estimate)
     - 107.2 mW
     -
   * - cells after synthesis, placed standard cells
     - 32,136 and 37,780
     -

Views
-----

``make views`` builds the hand-off views into ``build/ratid/views/``. The LEF
and the six Liberty models are also in ``views/`` of this commit, and
sign-off's ``rebuilt`` check proved them equal to the ones that the signing
run's layout gave. ``make views-check`` held them against the routed block
(:doc:`checks`).

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``ratid.gds`` (built)
   * - abstract
     - ``ratid.lef`` (built and committed)
   * - timing models
     - ``ratid_func_SS.lib``, ``ratid_func_TT.lib``, ``ratid_func_FF.lib``,
       ``ratid_shift_SS.lib``, ``ratid_shift_TT.lib``,
       ``ratid_shift_FF.lib`` (built and committed)
   * - netlist with scan chains
     - ``ratid.v`` (built)
   * - parasitics
     - ``ratid_SS.spef``, ``ratid_TT.spef``, ``ratid_FF.spef`` (built, one
       extraction)
   * - constraints
     - ``ratid_func.sdc``, ``ratid_shift.sdc``, ``ratid_common.sdc``

:doc:`integration` gives the pins, clocks, port budgets, resets, supply,
scan and configuration ring.

Known limitations
-----------------

* At the default thresholds WCDMA is detected with about 1 dB of margin.
* A DC or in-band tone sets both prefix flags and decodes as GSM or OFDM.
* The memories have typical-only timing and power views, so the memory
  paths' timing, the power and the drop are estimates. Sign-off judged the
  drop at about 92 mW of memories (:doc:`layout`).
* One SPEF serves every corner.
* Seven mutants of sign-off's draw survive (numbers 7, 18, 90, 97, 100,
  102 and 108). Six cannot be seen at the ports; the line detector's
  reference-update mutant (97) is not analysed and has no better test yet
  (:doc:`testbench`).
* The bench's latency bound is tied to the pipeline's depth.
* The timing models carry no on-chip variation; the parent derates them.
* The timing models' clock-to-output arcs fail the project's view check:
  one arc serves the early and the late arrival, up to 18 ps short of the
  block's late clock-to-output on the result and ring outputs and 84 ps on
  ``scan_out`` at SS, and up to 26 ps above its earliest arrival. The
  margins are in :doc:`integration`.
