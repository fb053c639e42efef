Runs
====

Each row is one run of the flow on the full RTL. Up to global placement,
timing is functional mode at SS (0.63 V, 100 C) with 5% OCV, placement
parasitics and ideal clocks. From the clock tree on, it is the worst of both
modes and every corner with propagated clocks: placement estimates after the
tree, extracted parasitics after routing, and sign-off's own figures where a
sign-off run is named. Area is the standard-cell area without the 8,427 um2
of macros.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - overflow (placement, later global routing)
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
   * - :doc:`rtl-freeze` (frozen RTL, flow's stage metrics)
     - detailed placement, repaired
     - -79.4
     - -2,331
     - -8.4
     - not measured
     - not routed
     - 4,658 after synthesis
   * - :doc:`cts-01` (memory pins on leaf inputs)
     - clock tree, repaired
     - +0.1
     - 0
     - +8.1
     - not routed
     - not routed
     - not measured
   * - :doc:`cts-01` (memory buffers, ``cap_clk`` delayed)
     - clock tree, repaired
     - +17.8
     - 0
     - +8.7
     - not routed
     - not routed
     - not measured
   * - :doc:`route-01` (first route)
     - detailed route
     - not extracted
     - not extracted
     - not extracted
     - 0 (22 edges over the adjusted capacity, with free tracks)
     - 1,080
     - 5,400
   * - :doc:`route-01` (notch gap, bin pairs on the tracks, banks apart)
     - GDS
     - +13.8
     - 0
     - +11.1
     - 0
     - 0
     - 5,504
   * - :doc:`partial-01` (both modes repaired, port buffers)
     - GDS, sign-off timing checks
     - +28.5
     - 0
     - +5.7
     - 0
     - 0
     - 5,650
   * - :doc:`signoff-01` (whole sign-off)
     - GDS, sign-off
     - +37.2
     - 0
     - -31.3 (shift, TT)
     - 0
     - 0
     - 5,669

   * - :doc:`signoff-01` (shift mux pins, TT repair, memory M5 straps)
     - GDS, sign-off checks
     - +20.8
     - 0
     - -3.0 (shift, FF)
     - 0
     - 0
     - 5,690
   * - :doc:`signoff-01` (``make eco``)
     - GDS, slack and routing checks
     - +26.3
     - 0
     - +16.3
     - 0
     - 0
     - 5,703

   * - :doc:`ir-01` (M7 straps on every memory grid)
     - detailed route
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 704 (V6 cut spacing over the capture banks)
     - not measured
   * - :doc:`signoff-03` (M7 straps on the register files only)
     - GDS, whole sign-off
     - +29.1
     - 0
     - -5.7 (shift, FF)
     - 0
     - 0
     - 5,606
   * - :doc:`eco-01` (ECO stage with the clock gates timed)
     - GDS, slack and electrical checks
     - +29.1
     - 0
     - +4.0
     - 0
     - 0
     - 5,607
   * - :doc:`signoff-04` (signed-off layout)
     - GDS, whole sign-off
     - +29.1
     - 0
     - +4.0 (shift, FF)
     - 0
     - 0
     - 5,607
   * - :doc:`signoff-05` (port buffers at the outputs)
     - GDS, whole sign-off
     - +20.2
     - 0
     - +8.5 (shift, FF)
     - 0
     - 0
     - 5,654
   * - :doc:`signoff-06` (memory grid halo 0.54 um, port buffers kept)
     - GDS, whole sign-off
     - +20.2
     - 0
     - +3.1 (shift, FF)
     - 0
     - 0
     - 5,565
   * - :doc:`eco-11` (release 1.1 patch, no repair of the new logic)
     - GDS, flow's report
     - -12.6
     - -12.6
     - +3.6 (eco timing)
     - 0
     - 0
     - not recorded
   * - :doc:`signoff-07` (release 1.1 patch, new logic repaired)
     - GDS, whole sign-off
     - +20.0
     - 0
     - +3.0 (shift, FF)
     - 0
     - 0
     - 5,658
   * - :doc:`rebuild-11` (release 1.1 rebuilt from cb27597)
     - GDS, slack check
     - +20.0
     - 0
     - +3.0 (shift, FF)
     - 0
     - not run
     - not recorded
   * - :doc:`spares-01` (2.0 RTL, first spare plan, scan sorted by x)
     - GDS, whole sign-off but ``rebuilt`` and ``record``
     - +28.5
     - 0
     - +3.4 (shift, FF)
     - 0
     - 0
     - 5,784
   * - :doc:`signoff-10` (release 2.0: spares after review, scan by band)
     - GDS, whole sign-off
     - +25.8
     - 0
     - +5.9 (shift, FF)
     - 0
     - 0
     - 5,893
   * - :doc:`eco-201` (release 2.0.1: four spare gates, 11 nets rerouted)
     - GDS of the flow variant, whole sign-off (:doc:`signoff-12`)
     - +25.8
     - 0
     - +5.9 (shift, FF)
     - 0
     - 0
     - 5,893

   * - :doc:`power-01` (trim on a copy of 2.0.1's routed database)
     - hold trim and ECO, six timing sessions
     - +25.0
     - 0
     - +5.7 (shift, FF)
     - not recorded
     - not routed again in full
     - 5,730
   * - :doc:`power-02` (release 2.1, first trim: a memory pin's buffer)
     - hold trim, six timing sessions
     - -201.4
     - -462.8
     - +0.9 (shift, FF)
     - 9 tracks over the adjusted capacity, none short
     - not judged
     - not measured
   * - :doc:`power-02` (release 2.1, first recovery: clock cells moved)
     - recovery, six timing sessions
     - -5.5
     - not measured
     - -14.2 (shift, SS)
     - 9 tracks over the adjusted capacity, none short
     - not judged
     - not measured
   * - :doc:`power-02` (release 2.1, recovery timed in the session only)
     - recovery, six timing sessions
     - -4.5
     - -8.5
     - +6.4 (shift, FF)
     - 9 tracks over the adjusted capacity, none short
     - not judged
     - 5,621
   * - :doc:`signoff-15` (release 2.1: gated RTL, trim, recovery)
     - GDS, whole sign-off
     - +10.3
     - 0
     - +6.4 (shift, FF)
     - 9 tracks over the adjusted capacity, none short
     - 0
     - 5,621
   * - :doc:`grade-01` (2.1's RTL at 1,228.8 MHz)
     - routed, recovery
     - +10.4
     - 0
     - +1.5
     - not read
     - not judged
     - 5,709
   * - :doc:`grade-02` (p2, decision and scorer stages)
     - ECO (failed)
     - -25.1
     - not read
     - +4.7
     - not read
     - not judged
     - not reached
   * - :doc:`grade-02` (p3, every stage; sign-off at the grade)
     - sign-off
     - +10.1
     - 0
     - +4.9
     - not read
     - 0
     - 6,217
   * - :doc:`grade-02` (p4, without pair sums and threshold products)
     - routed, recovery
     - +7.3
     - 0
     - +3.4
     - not read
     - not judged
     - 5,900
   * - :doc:`grade-02` (p5, without pair sums and sum parts)
     - routed, recovery
     - +10.0
     - 0
     - +3.2
     - not read
     - not judged
     - 5,858
   * - :doc:`signoff-17` (release run of 835d2a5)
     - routed, recovery, sign-off
     - +10.1
     - 0
     - +1.8
     - not read
     - 0
     - 5,866
   * - :doc:`signoff-18` (release run of ca08b63)
     - routed, recovery, sign-off
     - +10.1
     - 0
     - +2.9
     - not read
     - 0
     - 5,869
   * - :doc:`signoff-19` (release run of bc7bfc7, signed off)
     - routed, recovery, slew stage, sign-off
     - +10.1
     - 0
     - +2.2
     - not read
     - 0
     - 5,869
   * - :doc:`signoff-22` (release run of 7cee067, 3.2.1, signed off)
     - routed, recovery, slew stage, sign-off
     - +10.1
     - 0
     - +3.1
     - not read
     - 0
     - 5,893
   * - :doc:`wide-placed-01` (derivative, first placement, 1,105.92 MHz)
     - clock tree, repaired
     - +19.6
     - 0
     - +0.5
     - 13 gcell edges after the global route
     - not routed
     - 5,894 after the ECO
   * - :doc:`release-31` (derivative, first build, 1,105.92 MHz)
     - routed, recovery, slew stage, sign-off
     - +10.3
     - 0
     - +3.3
     - 13 gcell edges, then none
     - 0
     - 5,894

``runs/placed.png`` shows the placed layout of the second row and
``runs/routed.png`` the routed layout of the last one (commit ca08b63). :doc:`ir-01` and
:doc:`eco-01` record the closure of the drop and of the routed-layout hold
ECO, :doc:`views-01` that of the timing views' clock-to-output.
:doc:`eco-11-tones` is the run of the 1.1 bench on the 1.0.1 RTL that gave
the reason for release 1.1, :doc:`eco-11-rates` the choice of its default
and its rates in the model, and :doc:`eco-11` the functional ECO itself.
:doc:`signoff-08` is the release run of release 1.1, and :doc:`signoff-09`
the whole sign-off of the rebuilt 1.0.1 layout with CI on the final commit.
:doc:`spares-01` records the spare cells of release 2.0 and the trial
layout before the plan's review; :doc:`signoff-10` and :doc:`signoff-11`
are the recording and release runs of release 2.0, made by one ``make
signoff`` from a clean checkout.
:doc:`eco-201-rates` gives the fault of release 2.0.1, its failing bench
run and the choice of the new ``thr_w`` in the model, :doc:`eco-201` the
metal-only ECO with its picture ``runs/eco-201.png``, and
:doc:`signoff-12` and :doc:`signoff-13` the recording and release runs of
both releases, made by one ``make signoff`` from a clean checkout.
:doc:`power-01` breaks down the standard-cell power of release 2.0.1,
rebuilt from its commit, and :doc:`power-02` that of release 2.1 with the
runs that failed on the way, its picture of the new clock gates
``runs/gates-21.png``. :doc:`signoff-14` is the first release run of 2.1,
whose floor mutants failed, and :doc:`signoff-15` the recording and
release runs of 2.1, made by one ``make signoff`` from a clean checkout.
:doc:`grade-01` measures release 2.1's RTL at the 1,228.8 MHz grade, and
:doc:`grade-02` the four trials of release 3.0 from which its stages were
taken. :doc:`clock-01` finds the cause of 2.1's ``cap_clk`` skew in the
targets script, which timed the trees without wires. :doc:`signoff-17` and
:doc:`signoff-18` are the first two release runs of 3.0 (the first failed the
spare check, the second sign-off's ``electrical`` check on one pin),
:doc:`signoff-19` the third, which gave SIGNOFF PASS under both
configurations, and :doc:`release-30` compares 2.1 with 3.0 at both
clocks. :doc:`wide-placed-01` measures the wide-memory derivative's first
placement against 3.0, with its picture ``runs/wide-placed.png``;
:doc:`release-31` compares the derivative's first build with 3.0 at
1,105.92 MHz, with its routed picture ``runs/wide-routed.png``, and
:doc:`signoff-20` is the release run of 3.1, which built and signed both
blocks.
:doc:`rect-placed-01` measures the rectangular derivative's first
placement against 3.0, with its picture ``runs/rect-placed.png``;
:doc:`release-32` compares the rectangle with 3.0 at 1,105.92 MHz, with
its routed picture ``runs/rect-routed.png``, and :doc:`signoff-21` is the
release run of 3.2, which built and signed the three blocks.
:doc:`constraints-01` gives the runs behind the hand-off constraints that
read outside the repository (the 3.2 files failing the new views check,
sign-off's ``sdc`` check against reference pins at known offsets, and the
rebuilds that led the flow to choose its own reference pins), and
:doc:`clock-02` the restored skew and insertion check over registers and
memory clock pins, on the 3.2 layouts and on a damaged copy.
:doc:`signoff-22` is the release run of 3.2.1, which rebuilt and signed
the three blocks with those constraints, with 3.0's routed picture
``runs/routed-321.png``.
