Runs
====

Each row is one run of the flow on the full RTL. Timing is functional mode at
SS (0.63 V, 100 C) with 5% OCV, placement parasitics and ideal clocks. Area is
the placed standard-cell area after global placement, without the 8,427 um2
of macros.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - placement overflow
     - DRC count
     - cell area (um2)
   * - :doc:`placed-01` (first)
     - global placement
     - -710.5
     - -13,554
     - +3.7
     - 0.099
     - not routed
     - 5,223
   * - :doc:`placed-01` (crossing bounded, chain ends fixed)
     - global placement
     - -210.6
     - -11,420
     - +3.7
     - 0.099
     - not routed
     - 5,223

``runs/placed.png`` shows the second layout.
