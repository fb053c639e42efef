Spare cells of release 2.0 (spares 1)
=====================================

The layout of commit 2ca84ee (``make gds``), built with the plan of
``doc/layout.rst`` as revised after its review (``doc/design_review.rst``,
rows 27 to 34). ``flow/spares.tcl`` made the clusters after global
placement::

   spares: 66 clusters (31 in the regions, 35 to fill the rows), 1256 cells, 162.5 um2

.. list-table::
   :header-rows: 1

   * - mix
     - clusters
     - cells each
     - flops each
   * - datapath (scorers 8 and 6, decision 3)
     - 17
     - 33
     - 4
   * - ring
     - 5
     - 19
     - 2
   * - logic (configuration 5, ingest 2, FIFO 2)
     - 9
     - 20
     - 2
   * - fill
     - 35
     - 12
     - 1

That is 131 spare flops: 109 in 53 clusters on ``core_clk``, 13 in 8
clusters on ``ring_clk`` (the ring's 5 and 3 fill clusters nearest to ring
registers) and 9 in 5 clusters on ``cap_clk`` (ingest, FIFO and one fill
cluster), by the clock root of each cluster's flops; and 162.5 um2, 2.8% of the 5,893 um2 of standard cells. ``make
spares`` on the routed layout (``build/ratid/spares.txt``):

.. code-block:: text

   spares: spare-clusters ok 66 clusters (35 fill), 1256 cells, 162.5 um2
   spares: spare-mix ok every cluster holds its plan's mix
   spares: spare-spread ok every cell within 4.2 um of its cluster's centre (plan 8.0)
   spares: spare-reach ok farthest row point (128.4, 77.9) lies 15.1 um from a cluster (plan 16.0)
   spares: spare-regions ok every register or pin of a region within 14.7 um of its own clusters (plan 16.0)
   spares: spare-clocks ok every spare flop on an ungated clock root, region clusters on their region's
   spares: spare-flavour ok every spare gate and tie in flavour L
   spares: spare-keep-outs ok no spare within 1.08 um of a memory
   spares: spare-inputs ok every spare input tied, every spare flop clocked and on scan_en
   spares: spare-outputs ok no spare gate output connected, spare flops drive only scan inputs
   spares: all passed

``runs/spares.png`` (``make spares-picture``) shows the clusters of the
routed layout with the memories and nothing else: the datapath and ring
clusters crowd the lower right, where the scorers, the decision and the
ring lie, and the fill clusters spread over the rest.

.. image:: spares.png

Excerpt of the map (cluster, mix, centre in um, cells, clock of its
flops):

.. code-block:: text

   decisionn1   datapath   183.3    27.9  4 AO22x1, 1 AOI21x1, 2 AOI22x1, 1 BUFx2, 1 FAx1, 3 INVx2,
                                          2 MAJx2, 3 NAND2x1, 3 NOR2x1, 1 OAI21x1, 1 OAI22x1,
                                          4 SDFHx1, 1 TIEHIx1, 2 TIELOx1, 2 XNOR2x1, 2 XOR2x1
   fifon1       logic      102.4   109.2  1 AO22x1, 1 AOI21x1, 1 AOI22x1, 1 BUFx2, 2 INVx2, 1 MAJx2,
                                          2 NAND2x1, 2 NOR2x1, 1 OAI21x1, 1 OAI22x1, 2 SDFHx1,
                                          1 TIEHIx1, 2 TIELOx1, 1 XNOR2x1, 1 XOR2x1  clock: (cap_clk leaf)

The floorplan check holds the placed layout to the same rules in CI. On a
copy with cluster ``scorer30n2`` removed and an input of
``spare_fill03_NAND2x1_0`` left open (``make floorplan-check-fault``) it
failed:

.. code-block:: text

   floorplan-check: spare-clusters FAILED: scorer30n2 missing
   floorplan-check: spare-reach FAILED: farthest row point (96.5, 1.2) lies 22.6 um from a cluster (plan 16.0)
   floorplan-check: spare-regions FAILED: 41 far: u_prefix.u_scorer30.enter_word\[21\]$_DFF_P_ 30.7 um ...
   floorplan-check: spare-inputs FAILED: spare_fill03_NAND2x1_0/B open
   floorplan-check: FAILED 4: spare-clusters spare-reach spare-regions spare-inputs

Scorer and decision rows
------------------------

Release 1.1's legalizer moved 179 new cells up to 18 um because the
scorer rows were full. Built from the RTL, the placer spreads the floor
logic with the rest. The share of row area that standard cells take, in
10 um bins that hold a register of the region (``scripts/region_density.tcl``
on each routed layout; taps, fill and decap left out):

.. list-table::
   :header-rows: 1

   * - region
     - 1.1 mean
     - 1.1 highest
     - 2.0 mean
     - 2.0 highest
   * - 15 kHz scorer
     - 49.6%
     - 95.8%
     - 49.8%
     - 73.2%
   * - 30 kHz scorer
     - 57.8%
     - 95.8%
     - 51.3%
     - 73.2%
   * - decision and result queue
     - 49.3%
     - 66.0%
     - 55.1%
     - 72.0%
   * - ring, configuration copy and contexts
     - 52.1%
     - 74.7%
     - 42.5%
     - 72.0%

The decision's bins are fuller by 5.8 points: its three datapath clusters
(14.2 um2) sit among its 157 cells.

Scan chains
-----------

The stitch, sorted by band last since the review (row 30), gives 16
chains of 379 and 380 flops (6,072 with the spares) and 7 lockup
latches; release 1.1 had 364 to 409. Routed wire fell from 393,444 um
(1.1 rebuilt) to 322,089 um. Hold buffers rose from 2.87% to 4.08% of the
cell area (3,092 cells: 1,944 after the tree, 1,147 after routing, 1 in
the ECO): the links between neighbours are shorter, so more shift paths
fall under the hold margin. ``make scan-sim`` passed on all 16 chains.

First layout with spares, before the review
-------------------------------------------

The first plan (a fixed count of clusters per region at the medians of
equal groups of its registers along x, and the scan stitch still sorted
by x first) gave 61 clusters, 982 cells and 126.4 um2 on its routed
layout. A whole sign-off without ``--record`` on it (``signoff run
signoff/ratid.toml -j 8``, own ``--out``) passed 28 checks, equivalence,
structure, gatesim, DRC and LVS among them, and failed only ``rebuilt``
(the committed views were 1.1's) and ``record`` (figures against the 1.1
row, for example 26,981 timed endpoints against 26,359). Worst setup
+28.5 ps, hold +3.4 ps; 5,784.4 um2 of cells; 403,570 um of wire; hold
buffers 2.46%. The review of that plan (rows 27 to 34) then changed the
clusters, the checks and the scan order.
