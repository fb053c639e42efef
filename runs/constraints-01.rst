Hand-off constraints read outside the repository
================================================

Runs of 2026-12-25 behind the self-contained constraints: the views check
on the 3.2 release code, sign-off's ``sdc`` check against reference pins
at known distances from the mean, and three rebuilds of the layouts.

The 3.2 constraints read alone
------------------------------

A clone of commit af950cb (the 3.2 release code; only documents changed
after dba450b) built 3.0 from synthesis to the views with ``build``
empty. The extended views check (``scripts/check_views.tcl`` of commit
74b5da0, copied into that clone) then ran with ``make views-check``. Each
of 3.0's four grade files stopped at its first ``source`` when read from
an empty folder holding only the shipped SDC files, and the check failed;
the LEF and the twelve Liberty views passed as before:

.. code-block:: text

   views: hand-off ratid_func_1228.sdc alone: FAIL read_sdc stopped: Error: ratid_func_1228.sdc, 7 reads constraints/ratid_func_mode.sdc, which is not shipped beside it
   views: hand-off ratid_shift_1228.sdc alone: FAIL read_sdc stopped: Error: ratid_shift_1228.sdc, 7 reads constraints/ratid_shift_mode.sdc, which is not shipped beside it
   views: hand-off ratid_func.sdc alone: FAIL read_sdc stopped: Error: ratid_func.sdc, 5 reads constraints/ratid_func_mode.sdc, which is not shipped beside it
   views: hand-off ratid_shift.sdc alone: FAIL read_sdc stopped: Error: ratid_shift.sdc, 5 reads constraints/ratid_shift_mode.sdc, which is not shipped beside it
   views: FAIL 4 problems (4 in the hand-off constraints), listed in .../checks/views/mismatches.txt

Past that line the mode files sourced the sign-off command's procedure file
by its install path, which the check's ``source`` refuses as well. The
same clone's layouts of the wide and rectangular derivatives were the base
of the runs below; they are the 3.2 layouts.

Sign-off's ``sdc`` check and the reference pins
-----------------------------------------------

``scripts/reference_pins.tcl`` wrote each block's reference file from
those layouts, with each pin at most 0.3 ps from its clock's mean at SS,
TT and FF. With the new constraints (commit 74b5da0) and the rectangle's
3.2 layout, ``signoff run signoff/ratid_rect.toml --only sdc,clocks,slack``
passed all three checks (setup +10.0 ps, hold +5.8 ps). The same run with
``core_clk``'s reference moved to other registers, in scratch copies of the
constraints:

.. code-block:: text

   reference pin (core_clk)                    own SS offset   sign-off's sdc check
   u_narrowband.u_tests.w_max[4]$_DFFE_PP_           -0.1 ps   PASS 23 of 23
   u_prefix.u_correlator15.imag_b[5]$_DFF_P_         +1.5 ps   PASS 23 of 23
   u_narrowband.u_decimator.out_index[1]$_DFF_P_     +4.0 ps   FAIL: res_ready [0.02358, 0.4036] ns against the mean clock arrival at SS (min at most 0.02)
   spare_fill14_SDFHx1_0 (a spare flop)             +30.2 ps   FAIL, and setup -17.8 ps at func SS from res_ready

Sign-off reads the last two at +3.6 and +29.8 ps with its own extraction.
It judges the budgets against its mean at SS, so a pin that drifts a few
ps fails it; ``make reference-check`` therefore holds every pin within
1 ps at every corner.

Synthesis and the layout flow
-----------------------------

Synthesis that read the reference pins gave a different netlist for each
choice of pin (32,548 cells with one pair of ``core_clk`` and ``cap_clk``
pins, 33,430 with another, at four threads), because it reads each
``-reference_pin`` as the clock at that pin. With ``::ratid_edge_budgets``
set it times the budgets from the clock edge, and its netlist of 3.0 came
out byte-equal to the 3.2 build's; the placed DEF after the floorplan and
global placement came out byte-equal too.

A first rebuild of the three layouts (commit 74b5da0) read the committed
reference pins after the clock trees. The trees came out as in 3.2 (the
same ``cts:`` lines in 3.0's log), but the repair on the new budgets moved
the routed arrivals, and ``make reference-check`` then found the pins up
to 2.8 ps from the new means:

.. code-block:: text

   3.0        core_clk +1.0 / +0.8 / +0.7 ps (SS / TT / FF), the others within 0.6 ps
   wide       scan_clk +1.5 / +1.0 / +0.6 ps: FAIL, the others within 0.2 ps
   rectangle  cap_clk  -2.8 / -1.9 / -1.3 ps: FAIL, the others within 0.6 ps

A layout that follows the committed pins can so never be sure to meet
them. From commit d02bbbf the flow chooses its own pins on the tree that
it has and reads the constraints from a copy of their folder
(``flow/flow_references.tcl``), the ECO sessions do the same in their own
corner, and the committed file is written from the routed layout
afterwards.

The second rebuild (commit d02bbbf) chose each pin nearest the middle of
the early and late arrival. The derivatives routed; 3.0's ECO stopped
after its recovery with one hold miss in shift at FF:

.. code-block:: text

   eco: after recovery worst setup 10.06 ps, worst hold -0.55 ps, 1 pins under zero
   eco: FAIL 1 pins under zero after the recovery

The miss was ``cap_data[103]`` into
``u_capture.u_fifo.g_entry[0].data[103]``, whose budget counts from the
``scan_clk`` reference pin's early arrival. The last round's session had
chosen ``u_prefix.u_correlator15.imag_b[42]``, behind a clock gate, with
its early arrival at 178.4 ps, where the round before had chosen
``u_ring.ring_sr[190]`` at 183.9 ps; both lay 0.0 ps from the middle of
the means, and the path had +5.00 ps with the earlier pin. From commit
70dda10 every choice, the flow's and the committed one, holds the pin's
early arrival to the mean early arrival and its late arrival to the mean
late arrival.
