Design review
=============

The plan was reviewed twice before and during design work by working
concrete cases through it. Each row gives the failing case, its severity, the
fix in the plan or the reason for none, and the test or run that covers it.
Runs named ``test=...`` are testbench runs (see :doc:`testbench`).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The kit's ``fakeram_256x64`` model ORs a write into the old word, so
       the third capture into a set reads back wrong, and bits written 0 read
       X in four-state simulation.
     - serious
     - Own models of both macros in ``rtl/macros/``: a write replaces the
       word, and a read in a write cycle returns the old word.
     - ``test=workload`` (more than two captures back to back); gate-level
       runs of sign-off (gatesim passed in runs/signoff-01).
   * - 2
     - ``core_rst_n`` alone at beat 200 leaves the crossing FIFO pointers out
       of step, so stale beats are taken as data and the next capture
       overruns its set.
     - serious
     - The FIFO is reset on both sides by either reset, synchronized into
       each clock. The capture in flight is discarded, and ``cap_ready`` is
       low while either reset is asserted.
     - ``test=core_reset``, ``test=cap_reset``, ``test=phases``
   * - 3
     - After a reset of one domain the core copies or ignores the ring
       depending on how many loads came before, and may copy a ring that is
       still shifting.
     - serious
     - A 122-bit update register that changes only on ``ring_update``. The
       core's edge detector starts from the synchronized toggle. The core
       copies once after its own reset and once after a ring reset.
     - ``test=ring_reset``, ``test=core_reset`` (after one and after two
       loads, and during a shift)
   * - 4
     - A configuration that arrives during candidate k changes its weights
       after its windows were scored, and the header of k is overwritten by
       capture k+2 before record k is built.
     - serious
     - Two candidate contexts (header and configuration snapshot) latched at
       P0 and indexed by bin set.
     - ``test=config``; header check on every record in every run
   * - 5
     - A ``res_ready`` stall of over 2,300 cycles delays a start, and at two
       lanes the lag is never made up, so every later result is late.
     - serious
     - The last beat of a capture is accepted only when the capture can
       start within 300 cycles.
     - ``test=backpressure``
   * - 6
     - Registers behind a closed clock gate miss the synchronous reset, so a
       held record stays offered through ``core_rst_n``.
     - moderate
     - The clock-gate wrapper ORs the domain's reset into its enable.
     - ``test=core_reset`` (reset during a held handshake); four-state
       simulation after reset
   * - 7
     - The last 30 kHz bin update and the first scoring read can need the
       same read port near P0 + 1,796.
     - moderate
     - Each numerology's scoring starts from a flag raised after its last
       bin write.
     - Every record against the model in all runs
   * - 8
     - The first floorplan regions could not hold their macros.
     - serious
     - Capture banks along the left arm against the notch, bin memories in
       one row along the bottom, scorer and queue below the notch, channels
       either 14 um wide with rows or free of cells.
     - Placement run and the floorplan check in CI; routing faults at the
       memory pins (runs/route-01)
   * - 9
     - The macro clock advance of about 40 ps shrinks to about 22 ps at FF
       while the macros' 50 ps hold does not, and 28 macro clock pins had
       been counted as 18.
     - moderate
     - The advance is sized at FF, and the hold-buffer budget counts one
       buffer for each macro input, about 4.7% of standard-cell area.
     - Routed timing at FF and the hold-buffer share (runs/signoff-04:
       worst hold +4.0 ps, shift mode at FF, hold buffers 3.02%). An advance of 40 ps spread
       the core_clk arrivals over 113 ps, so the memories are clocked with
       the registers and hold buffers cover their 50 ps hold
       (runs/cts-01).
   * - 10
     - One stage for the scorer's squares of 24-bit sums and its threshold
       product cannot close at 904.2 ps at SS.
     - moderate
     - Sums are narrowed to 16 bits first, and wide products take two or
       three stages.
     - Placed timing at SS (runs/rtl-freeze) and routed setup at SS,
       +29.1 ps (runs/signoff-04)
   * - 11
     - Clock insertion from the notch corner to the far corner is 315 to
       360 ps with RVT clock cells and the platform's wire estimate, against
       the limit of 350 ps.
     - moderate
     - LVT clock buffers and M5 resistance for clock wires in the tree
       script.
     - Insertion delay and skew on each routed run (runs/signoff-04:
       core_clk 221.9 ps and 36.2 ps at SS)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 12
     - After ``core_rst_n`` alone the ingest restarts its beat count while
       the source, which was not reset and cannot tell a reset from
       backpressure, continues with beat 300. Every later capture would
       join the tail of one carrier to the head of the next.
     - serious
     - The beat count is reset only by ``cap_rst_n``, which resets the
       source too. After ``core_rst_n`` alone the rest of the interrupted
       capture is accepted and dropped, so framing is kept without a new
       port.
     - ``test=core_reset`` (source continues with the held beat),
       ``test=phases``
   * - 13
     - ``cap_rst_n`` alone after an odd number of captures returns the write
       set to A while the replay expects B, so the port hangs or records
       come out of order.
     - serious
     - The write-set selector and the complete-capture flags are reset only
       by ``core_rst_n``. ``cap_rst_n`` restarts the capture in flight in
       the same set.
     - ``test=cap_reset`` (after an odd and an even number of captures)
   * - 14
     - The 450 ps result output budget, counted from the clock pin, leaves
       62 ps after a 350 ps clock tree.
     - none
     - No change. Port budgets are counted from the mean clock arrival at
       the registers, as the specification and the integration notes state,
       and the parent balances its clock to that arrival. An early branch
       for the port registers would also break sign-off's bound on how far
       port registers may sit from the mean arrival (5% of the period).
     - Output timing in sign-off, per mode and corner
   * - 15
     - Reset assertion reaches the synchronous resets untimed, so some bits
       of a held record clear one cycle before ``res_valid`` falls.
     - moderate
     - Each reset synchronizer is followed by one ordinary register that
       drives the synchronous resets, so the assertion is a timed path. The
       minimum reset lengths include this cycle.
     - Timing of the reset nets in sign-off; ``test=core_reset``
   * - 16
     - After an odd number of updates a ring reset flips the toggle and the
       core copies the defaults at once, while after an even number it keeps
       the loaded values.
     - moderate
     - While the ring reset, synchronized into the core, is active, toggle
       edges are ignored. The toggle synchronizer has three stages, so the
       reset is seen first. After release the edge detector reloads and the
       defaults are copied once.
     - ``test=ring_reset`` (after one and after two loads)

Review of release 1.1
---------------------

The prefix floor test of release 1.1 (:doc:`algorithms`) was reviewed before
its RTL was written, on the specification, the planned RTL and the model. The
review ran the planned RTL in a scratch testbench (78 candidates, every
window's comparison checked against the model) and found no fault in the
floor's alignment with the 274 and 137 windows, in the depth taken from each
candidate's own configuration while the configuration changed between
candidates, or in the flag's timing at the decision.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 17
     - With one floor for each numerology, an LTE 10 MHz cell under a DC
       tone 4 dB weaker keeps only its 30 kHz floor (least P/T 0.123
       against 0.156 at 15 kHz) and is reported as NR 30 kHz, where 1.0.1
       reported OFDM 15 kHz. 7 of 180 such captures at -4 and -5 dB.
     - serious
     - Both prefix flags need both floors. A tone raises the floors of both
       numerologies, while a cell of one numerology leaves the other's at
       the noise floor. The decision keeps both floors of each set and
       applies them to both flags.
     - Capture ``lte_tone_m4db`` (code 3 or 0, never 4); the tone-on-cell
       rows of the model's rates
   * - 18
     - At a threshold of 0 the flag is always clear, so the flag is no
       longer monotonic in the threshold, and the edge configurations took
       the floor's flip for the peak's (``lte10_wrap`` flips at 1 and 252).
     - moderate
     - The edge search scans every threshold, takes the flip point that it
       is asked for (peak or floor) and reads the set side from the flag.
       A floor edge pair and perturbations of the floor join the edge
       check.
     - ``model-check`` (edge check), ``test=edges``
   * - 19
     - Ring images written for 1.0.1 carry 0 in bits 124:122, so the
       bench's configuration named "defaults" no longer gave the reset
       values, and no run loaded a nonzero depth.
     - moderate
     - The cases are written with ``floor_depth`` (3 in "defaults"), with
       configurations at depth 0 and 7. The interface document tells
       integrators to write the field.
     - ``test=config``, ``test=edges``
   * - 20
     - P << 7 needs 39 bits. A shift in 32 bits wraps on a full-scale tone
       (+1.5 MHz, rms 120, depth 7) and turns code 0 into code 4.
     - moderate
     - The shifted power is held in 39 bits and compared in full.
     - Capture ``tone_fullscale`` under the depth-7 configuration
   * - 21
     - NB-IoT at 20 dB SNR sometimes loses its w15 bonus (least P/T 0.131),
       and with a ``min_score`` between 111 and 210 its record becomes
       code 0.
     - minor
     - No change. The bonus follows the prefix flag, as the decision
       table states. The rate is given in the integration notes.
     - Model rates on the second seed set
   * - 22
     - Widening the configuration to 125 bits at the top leaves the 122-bit
       ports of the narrowband unit and the decision truncated.
     - minor
     - Those units get the 122 bits that they read, by part selects.
     - RTL lint with ``-Wall``
   * - 23
     - Lone tones near the signal-to-noise ratio at which they just set a
       flag still pass the floor now and then (-5 MHz, -4 dB, least P/T
       0.100).
     - minor
     - No change. The residual rate is given in the integration notes.
     - Model rates on the second seed set
   * - 24
     - A ``thr15`` or ``thr30`` of 0 now clears both flags, where 1.0.1 set
       them on every capture.
     - minor
     - Stated in the interface document.
     - ``test=edges`` (floor edge pair)
   * - 25
     - The specification pointed to rates and a tone level that the
       integration notes did not give.
     - minor
     - The integration notes give the rates of both releases and the tone
       level at which a cell is lost.
     - Model rates on the second seed set
   * - 26
     - The new comparison loads the ``power`` and ``scaled_*`` registers,
       which feed the score, and the ECO adds sinks to the scorers' gated
       clocks.
     - minor
     - The comparison reads registers only and adds no gate to an existing
       path. Timing is judged on the patched layout.
     - Sign-off of the patched layout (runs/signoff-07.rst)

Review of the spare-cell plan (release 2.0)
-------------------------------------------

The spare-cell plan in :doc:`layout` was given to a reviewer who had not
written it, with the placed layout that it built, and hunted for failures
in a fix in the 30 kHz scorer, a changed ring default, a fix at the
capture port, the drop, scan, equivalence and fill. The first plan placed
a fixed number of clusters per region at the medians of equal groups of
its registers along x.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 27
     - A fix of 6 flops and 50 gates with adders at the 30 kHz scorer's
       energy registers (77 flops about (147, 42)) found one fill cluster
       within 16 um and the nearest datapath clusters 20.6 to 23.6 um away:
       two of the four clusters fell 6 um apart in the power column, and
       190 of the scorer's 694 registers lay more than 16 um from every
       scorer cluster. The configuration copy's one cluster sat 2.9 um from
       a ring cluster, with registers up to 62 um away.
     - serious
     - Clusters are placed until every register of a region lies within
       16 um of one of the region's own clusters (8 and 6 in the scorers
       on the 2.0 layout). 643 of the scorer's registers are behind clock
       gates, so the datapath mix has one ``AO22x1`` for each flop.
     - Floorplan check ``spare-regions`` (CI); ``make spares`` on the
       routed layout (runs/spares-01.rst)
   * - 28
     - A changed ring default was planned with tie cells, but synthesis
       folds each default into one gate per bit (NAND2 for a 1, NOR2 or
       AND2 for a 0) between the shift register and the reset term: a
       tied D would freeze the bit. ``thr15`` lay 51 um from both ring
       clusters.
     - moderate
     - The plan swaps the bit's gate for a spare of the other kind. The
       ring has a mix of its own with four NAND2 and four NOR2, and every
       ring register lies within 16 um of a ring cluster.
     - ``spare-regions``; the procedure in :doc:`integration`
   * - 29
     - The spare checks passed a copy with a ring cluster swapped with a
       scorer cluster, a ring spare flop on ``core_clk``, a spare flop
       behind a clock gate, and (in ``make spares``) a flop clocked by its
       own tie. Flavour was not checked.
     - moderate
     - New checks: ``spare-regions`` (a swapped cluster leaves its region
       uncovered), ``spare-clocks`` (every spare flop on an ungated clock
       root that a clock mux or port drives, a region's flops on the root
       most of its registers use) and ``spare-flavour`` for gates and
       ties. Flops may be sized and swapped like any register.
     - ``make floorplan-check-fault`` (a removed cluster and an open
       input); the floorplan check in CI
   * - 30
     - The scan stitch sorted each tree's flops by x and only then by
       band, because the band sort came first and ``lsort`` is stable:
       scan links took 105.6 mm, about 26% of the wire, and isolated fill
       flops near the top edge cost about 200 um of detour each.
     - moderate
     - The stitch sorts by position first and by band last, so each band
       is walked in turn. The fault was there before the spares.
     - ``make scan-sim`` through every chain; wire length in the sign-off
       record (runs/spares-01.rst)
   * - 31
     - The capture port had 5 ``cap_clk`` spare flops; one more flop at
       ``cap_valid`` found two at 17 um, and the ``cap_data`` pins none
       within 26 um. No spare can move to another clock domain.
     - moderate
     - Ingest and crossing FIFO are regions of their own with ``cap_clk``
       clusters covering every register. The pins on the notch's vertical
       edge stay farther: the capture banks stand between them and the
       rows, and a fix there acts on the first registers. The plan states
       that a spare flop does not serve another domain.
     - ``spare-regions``, ``spare-clocks``
   * - 32
     - The plan let a fix change M2 to M7 and V1 to V6, which hold supply
       rails and straps.
     - minor
     - A fix changes only signal wires and vias on M2 to M7 and keeps
       every supply shape.
     - The plan's text
   * - 33
     - Cell facts: the functional flops are mostly RVT, not LVT; both of
       ``FAx1``'s outputs are inverted; a sized spare flop keeps its
       planned name.
     - minor
     - Corrected in the plan.
     - The plan's text
   * - 34
     - The plan named a run record and a fix procedure that did not exist,
       and its area figure came from another layout than the check's.
     - minor
     - Both written; each figure names its layout.
     - runs/spares-01.rst, :doc:`integration`

Power and drop (the spare flops drew 0.16 mW and all spares 0.25 mW of
149.8 mW in a vectorless estimate at TT), the tree builder (the spare
flops' arrivals lay inside each clock's functional spread) and
equivalence (the spares reach only scan inputs with ``scan_en`` at 0)
showed no fault. The reviewer did not run sign-off or a fix.

Review of the metal-only fix (release 2.0.1)
--------------------------------------------

The plan of release 2.0.1, which lowers the reset value of ``thr_w`` from
16 to 13 with spare gates, was given to a reviewer who had not written it,
with the patched layout, the ECO script and its lists. The reviewer
hunted for failures in the changed bits and gates, the spares and their
reach, the old gates, the ring reset and the copy into the core domain,
scan, equivalence, the held wiring, the tie with OFDM and the timing at
the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 35
     - The model's tie count looked only for WCDMA captures that lose to
       OFDM, which cannot happen at equal weights: a tie goes to the lower
       code, WCDMA. The other way does happen. In ``wcdma_plus_lte`` seed
       138 (line statistic 13.41) and choice seed 36 (14.74) move from OFDM
       to WCDMA at 13.
     - minor
     - The evaluation counts captures with an OFDM flag whose code moves
       from OFDM or NR to WCDMA, and fails on a class that is worse and not
       listed. ``wcdma_plus_lte`` is a listed miss of 2.0.1 (1 of 40).
     - ``make eco-rates`` (runs/eco-201-rates.rst)
   * - 36
     - The nearest-spare rule took 3 of the 4 NAND2 of cluster ringn3,
       while ringn5's lay within 16 um of bits 16, 18 and 19 (14.95 to
       15.40 um). Ring bits 10 to 14 (``thr30``) have only ringn3 in reach,
       so a later change of ``thr30`` from 40 to 52, which sets bits 10 and
       12, finds one NAND2 and stops at the second.
     - minor
     - None for 2.0.1. The spares left near the fix are listed
       (runs/eco-201.rst); a later fix at bits 10 to 14 takes a NAND2
       beyond the reach or reuses a gate that this fix left idle.
     - ``make eco-spares`` map, doc/integration.rst
   * - 37
     - The plan said every ring default is a NAND2 or NOR2 into an SDFHx1.
       Bit 0's default is an AND2 (``_40294_``) whose output also feeds an
       AO32, and ``update_reg[123]`` is an SDFHx2. The ECO script stops on
       any default that is not a NAND2 or NOR2.
     - minor
     - Wording corrected in :doc:`layout`; bits 16 to 20 are NOR2 and
       NAND2, and the script's stop is the right answer for the others.
     - ``eco/patch.tcl`` (stops with the gate's name)

The reviewer found the rest sound: the new gates load 1 and 0 under the
ring reset with the right polarity (``net3595`` is the inverted reset and
``net3603`` the reset that also clears ``ring_sr``), the four spares lie
1.1 to 3.7 um from their registers, the old gates keep their inputs and
drive nothing, the copy into ``cfg`` is the same for every bit, scan
links and chain order are unchanged and capture mode keeps 2.0's
behaviour, the resynthesized netlist has the same gates on the same nets,
exactly the 11 listed nets differ from 2.0 in the DEF, and hold at the
fast corner on the changed pins is 33.2 to 40.5 ps (2.0: 33.6 to 39.8 ps).
The reviewer did not run sign-off, scan simulation or the DRC deck.

Review of the power plan (release 2.1)
--------------------------------------

The power section of :doc:`plan` (clock gating, hold buffers and
threshold-voltage recovery) and the new ring-field rule of the spare plan
in :doc:`layout` were given to a reviewer who had not written them, with
the requirements alone. The reviewer worked the gating rule, the gated
groups and their enables, the enable timing, scan and reset, the trim and
recovery rules, the saving against the 20% goal and the spare rule.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 38
     - On the plan's own figure of 1.3 uW per register, the listed groups
       (1,684 bits, 1,013 bit-equivalents of idle clock) save 1.3 mW, and
       with the hold and recovery measures 1.7 mW, 13.5% against the 20%
       goal. The plan's 3.2 mW was not derived.
     - serious
     - The estimate now counts the leaf net's share of each gated clock
       pin (about 0.3 uW beside the register's own 1.3 uW) and the
       narrowband unit's groups, which the first draft did not list. The
       measured figure of the release comes from sign-off's power check.
     - runs/power-02.rst (breakdown of 2.1 against 2.0.1)
   * - 39
     - The plan's sizing section said all 1,392 memory inputs need a hold
       buffer, which leaves at most 1,700 buffers to trim; and 3,069
       buffers judged one at a time overstate what a trim of chains can
       take.
     - minor
     - The sizing text now says the memory pins are clocked ahead of the
       registers (three buffers drive a memory pin in 2.0.1). The count is
       the trim's own, from each chain's driver down with the delay already
       taken counted: 2,155 of 3,091 on 2.0.1's routed layout.
     - runs/power-01.rst (trial of the trim on 2.0.1)
   * - 40
     - The head record must load on a pop, whose ``res_ready`` arrives
       400 ps into the cycle, too late for a gate latch clocked ahead of the
       registers.
     - minor
     - None needed: the head record's gate enable is ``tail_valid | push``,
       both registers. ``res_ready`` stays in the condition inside the
       gated block, and a pop without a waiting tail leaves the head record
       unread.
     - ``test=backpressure``, ``test=stalls``; setup of the gate's enable in
       sign-off's timing
   * - 41
     - A bin address gated by ``rep_valid`` keeps its last value over the
       idle gap, so the next candidate could fold from a rotated bin.
     - minor
     - None needed: the address returns to bin 0 on the candidate's final
       index, inside the last ``rep_valid`` cycle, and the gate is open
       during reset.
     - ``test=workload`` (candidates back to back), ``test=stalls``
       (idle gaps)
   * - 42
     - Threshold-voltage changes judged one at a time can add up: six cells
       that each lose 8 ps on a path with 40 ps leave -8 ps. The plan's
       hold clause named FF alone, and its 0.39 mW could not be leakage.
     - minor
     - The changes are chosen in one session with the earlier ones in
       place, then all six sessions time the whole set. The 0.39 mW is
       mostly internal power, measured by swapping the cells in sign-off's
       power session of 2.0.1; the text says so.
     - ``scripts/eco.sh`` recovery and last timing round (runs/power-02.rst)
   * - 43
     - With the typical corner out of the repair and no margin, nothing is
       said to hold TT on the final layout, and a path repaired to 0 ps
       without on-chip variation would read -13 ps at sign-off.
     - minor
     - The ECO's six sessions include TT in both modes, and sign-off times
       TT too. The flow's timer reads the SDC's 5% derates, as sign-off
       does.
     - sign-off timing items hold/func/TT and hold/shift/TT
   * - 44
     - A trimmed buffer hands its wire to the driver, which could slow a
       setup path from the same driver; the trim looks at hold only.
     - minor
     - The stage's last round times setup in all six sessions after the
       recovery and fails below zero; sign-off times it again.
     - ``scripts/eco.sh`` last timing round
   * - 45
     - The field rule asks for n NAND2 and n NOR2, twice what one new value
       needs (a bit only swaps to the other kind); bit 0 is an AND2; and
       the spare totals in the text were those of the old ring mix.
     - minor
     - The rule stays as the release asks, since a second fix of the same
       field may need the other kind again. Bit 0 keeps the exception of
       row 37. The totals in :doc:`layout` are those of the 2.1 layout.
     - floorplan check ``spare-fields`` and its damaged copy
   * - 46
     - The breakdown's three named parts add up to 12.39 mW against the
       12.85 mW total.
     - minor
     - The text now lists hold buffers (0.29 mW), spares (0.15 mW) and the
       clock gates and port buffers (0.02 mW) too.
     - runs/power-01.rst

The reviewer found the rest sound: the gating rule's arithmetic (a group
pays when n f is at least 2), the enable shares, the correlator pipeline's
loads under ``rep_valid`` and ``write_pending_1`` with first folds loading
their zero, candidates back to back in the other bin set, the reset and
scan behaviour of the gates, the enable budget of about 680 ps into a
latch, the trim from each chain's driver, and swaps on the same footprint.

Review of the speed grade
-------------------------

The plan of release 3.0 (:doc:`plan`, Speed grade of 1,228.8 MHz) went to
one reviewer with the requirements, the limits of both grades and the
measurement of 2.1's RTL at the grade.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 47
     - The 5% gate (-40.7 ps) on the global placement cannot be met: the
       decision would still read -95.9 ps, the 15 kHz window loop
       -139.9 ps and the scan link -99.3 ps, since that database drives
       every first register's load unbuffered and moves by tens of ps
       between runs.
     - serious
     - The gate is judged on the detailed placement after the placement's
       buffering and sizing (``GROUPS_STAGE=resized``). There 2.1's RTL
       misses by 99.3 ps and the decision and scorer stages alone by
       12.2 ps; the decision keeps +32.6 ps and the window loop +8.7 ps.
     - ``flow/report_groups.tcl`` on each trial, runs/grade-02.rst
   * - 48
     - If the valids, the window index and the gate enables did not move
       with the new stages, the scorers would drop their last two windows,
       ``done`` would come early and the decision would load the previous
       candidate's rank.
     - serious
     - Each stage carries its valid (``product_valid``,
       ``rank_valid``); ``active``, the window count and ``done`` follow
       the last stage, and the best stage's gate opens on ``rank_valid``.
       The plan now says so.
     - the locked bench's 12 runs, floor mutant ``floor_last_window``, the
       stale-value run
   * - 49
     - The 10% SLVT goal is not derived: it needs about 580 fewer SLVT
       cells than 2.1's RTL at the grade, no fix is credited with any, and
       the 11.7% was measured after a recovery that the plan may drop.
     - serious
     - The goal stays, as the release asks goals written before the runs;
       the share is measured on the routed trial with every stage and the
       recovery's decision in, and a miss is listed with its figure.
     - targets script (``SLVT share of cells, release goal``) on the
       release build
   * - 50
     - The stale-value simulation that the release asks for is not in the
       plan, and the new registers have no enable or dead window listed.
     - serious
     - ``make stale`` finds every gated register in the RTL at each run and
       needs a row with a dead condition and reason for each gate, so the
       new stages are covered as they appear; ``make stale-fault`` shows it
       failing on a read outside the valid.
     - ``make stale``, ``make stale-fault`` (CI and ``make signoff``)
   * - 51
     - The budget table was not restated at 813.8 ps and leaves out the
       ``core_clk`` to ``cap_clk`` direction, which has 722.7 ps, and the
       scan link's half period (315.8 ps); the trees' arrival difference
       comes off both.
     - minor
     - The table gives both grades and both directions and the scan link.
       The arrival difference is reported on each layout.
     - ``flow/report_clock_arrivals.tcl``, runs/clock-01.rst
   * - 52
     - ``res_ready`` falls from 479 to 388.8 ps and the result outputs from
       429 to 338.8 ps against fixed port budgets, and no fix is planned.
     - minor
     - None in the RTL: the handshake must reach the head register in the
       same cycle to keep the protocol at the ports. The flow sizes the
       path, and its slack is reported with the groups.
     - sign-off timing (port budgets) at both grades
   * - 53
     - "About five cycles, from 1,078 to about 1,085" does not add up; the
       critical path gains four cycles.
     - minor
     - The text gives four cycles on the critical path, and
       :doc:`interface` the bench's measured figure.
     - sign-off ``bench_latency_cycles``
   * - 54
     - "No useful skew" contradicts the memories' early clock arrival
       for their hold at FF.
     - minor
     - The plan names that advance, which 2.0 set, as the one kept.
     - targets script (memory pins' arrival and advance)
   * - 55
     - The LEF check, each grade's SDC among the views and the static drop
       at the grade are not planned.
     - minor
     - The plan lists all three.
     - sign-off ``rebuilt`` (views), sign-off ``ir`` at both grades
   * - 56
     - The power goal at 1,105.92 MHz started from 2.1's layout, which is
       sized for 904.2 ps, not from one sized for the grade.
     - minor
     - The estimate starts from 2.1's RTL laid out at the grade (10.67 mW
       at 1,228.8 MHz, measured), giving 9.84 mW at 1,105.92 MHz and the
       goal of 10.1 mW.
     - sign-off goals ``standard_cell_power_mw`` at both grades

The reviewer found the rest sound: the rate (600,001 candidates per second
at the grade), the area estimate, the power estimate at the grade, the
bins' read-modify-write distance (a bin returns after 137 or 274 cycles),
hold, which does not depend on the period, the ring and reset bounds, and
the reuse of the contexts and bin sets.

Review of the wide-memory derivative (release 3.1)
--------------------------------------------------

The derivative's plan was reviewed with the requirements by working its
schedule through a cycle model of the plan (not of the RTL) with the kit's
memory behaviour: every edge was checked for two accesses to one bank,
every output word against the capture, and every write against the last
read of its word. The model ran p = 63 to 64, the last pair of a pass
followed by word 0 of the other set, the first pass after a reset, late
starts at four source phases, and a capture reset in each of 65 cycles
around the pass start, p = 63 and the set switch.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 57
     - None found in the mapping and schedule. No edge reads a bank twice,
       and the three streams get the right word in every cycle at
       p = 63 to 64, at the set switch and after a reset.
     - note
     - none needed
     - ``make unit`` (capture buffer against its reference, 100,017
       cycles), the locked bench on ``ratid_wide``
   * - 58
     - None found in write admission. A write into the set being replayed
       waited at most three cycles on a clash, and no capture reset let a
       word be replaced before its last read.
     - note
     - none needed
     - ``make unit`` (16,971 writes into a replayed set, 17,276 clashes);
       ``test=stalls``, ``test=cap_reset`` and ``test=all_resets`` on
       ``ratid_wide``
   * - 59
     - The plan put the last read of a pass one cycle after 3.0's, with a
       cycle between it and the clearing of ``full``. The read is on 3.0's
       edge and ``full`` is still set in the cycle before it.
     - minor
     - The paragraph now gives the edge and both reasons the beat-511 write
       is refused then.
     - ``make unit`` (back-to-back passes, 40 of 69)
   * - 60
     - The plan did not say that stage A is empty after the odd issue. A
       stage that followed ``read_issue`` would read bank X twice on one
       edge and make the clash test see a read that is not there.
     - minor
     - The plan says stage A is loaded by the even issue only, as the RTL
       does.
     - ``make unit-fault`` (a clash test without the s2 read fails);
       ``make unit`` checks ``pop`` against the exact reads of each edge
   * - 61
     - The project's memory model holds its output while ``ce_in`` is low,
       where the kit's model goes unknown. With the project's model a
       buffer without H0 fails only at five pairs.
     - minor
     - None in the design. The buffer takes a memory output only in the
       cycle after its read. The unit test caught the copy that read s0's
       upper half from the memory (at word 127), but no run uses a model
       whose output goes unknown, which stays a listed weakness.
     - ``make unit`` (listed weakness in :doc:`testbench`)
   * - 62
     - The reset cases stop at a reset in mid-capture and in mid-pass. Resets
       in each cycle of a pair, at the set switch and while a write waits
       on a clash are not run.
     - minor
     - None. The bench's reset tests run on ``ratid_wide``, and the unit
       test resets four times in a capture and four times in a pass; the
       other cases stay a listed weakness.
     - ``make unit``, ``test=core_reset``, ``test=cap_reset``,
       ``test=all_resets``
   * - 63
     - The area estimate priced the 256 new registers as plain flops. Every
       register is a scan flop (0.3645 um2), and stages A to D and the two
       clock gates were left out.
     - minor
     - The estimate is now about 5,890 um2, under the goal of 6,050 um2.
     - sign-off ``cell_area_um2`` on ``ratid_wide``
   * - 64
     - The hold estimate started from 1.5% where 3.0 measured 1.97%, and
       the write data now reaches the memories with one mux less.
     - minor
     - The estimate names both. The goal of 3.0% stands.
     - targets script (hold-buffer share) on ``ratid_wide``
   * - 65
     - 8 mW for each ``fakeram_256x128`` is the derivative's limit file's
       figure, not a figure of the first specification, which named eight
       256x64 memories.
     - note
     - The figure comes from the derivative's limits, with its reason, and
       sign-off adds it to each memory's view.
     - sign-off ``ir`` on ``ratid_wide``
   * - 66
     - Four fewer memories leak 0.52 mW less, so the memories draw about
       93.6 mW and the 103.8 mW estimate is a little high.
     - note
     - none needed
     - sign-off ``power_mw`` and ``macro_power_mw`` on ``ratid_wide``
   * - 67
     - The plan counted 269 signal pins and had the read pins at 3.0's
       heights. A wide memory has 267 signal pins, its read pins are all in
       its lower 37 um, and its address, control and clock pins sit at the
       top.
     - note
     - The floorplan paragraph gives the pin heights and what they move.
     - the derivative's run records (wire, drop map)
   * - 68
     - The first replay output comes at P0 + 4 and the latency is 1,081
       cycles in the derivative, against P0 + 3 and 1,080 in 3.0.
     - note
     - :doc:`interface` gives both blocks' latency.
     - sign-off ``bench_latency_cycles`` on ``ratid_wide``
   * - 69
     - The wide buffer cannot see ``LANES``, so a two-lane build of the
       derivative would build and give wrong data.
     - note
     - None in the RTL: both blocks are built with four lanes. The unit
       test's issue assertions fail at two lanes (seen at cycle 720 with
       ``LANES=2``), and the limit stays a listed weakness.
     - ``make unit`` (issue-pattern assertions)
   * - 70
     - One clock gate for all 256 new bits would clock them on every edge.
     - note
     - Two gates: R2 on stage B's valid, H0 and H1 on stage C's.
     - the netlist (``u_s2_gate``, ``u_upper_gate``); sign-off
       ``standard_cell_power_mw`` on ``ratid_wide``

Review of the rectangular derivative (release 3.2)
--------------------------------------------------

The derivative's plan went with the requirements to a reviewer who had no
part in it. The reviewer recomputed the outline on the site and row grid,
the bands against the memory sizes and halos, the pin counts and pitches,
the buses that the floorplan lengthens, the clock insertion from the top
edge, the feed points and the goals.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 71
     - The plan gave five M8 straps of each net and 60 VSS feed points,
       which five straps cannot give with ten VSS M9 straps.
     - minor
     - The grid has five VDD and six VSS straps across the whole width;
       the plan names them and the M9 offsets assumed (55 VDD and 60 VSS
       points from ``flow/power_sources.tcl``).
     - sign-off ``ir`` on ``ratid_rect`` with those points
   * - 72
     - The wire estimate added 25 um a path, below the plan's own 40% and
       20% (47 and 19 um), and summed wrongly; the area and power
       estimates rested on it.
     - minor
     - Estimates redone with 47 and 19 um: about 359,000 um of wire,
       5,880 um2, 9.6 mW and 103.7 mW. The goals are unchanged.
     - the run record's bus table and sign-off's goals on ``ratid_rect``
   * - 73
     - Only the middle 16 um of the 47 um of capture pins lie over the
       corridor; about 54 data pins on each side stand over an inner
       bank.
     - minor
     - The plan says so; their wires run about 16 um on M6 in the rows
       over the capture row, far inside the 1,886 ps input budget.
     - sign-off ``slack`` (capture inputs); the congestion map of the
       first placement
   * - 74
     - The read-data estimate took one set's block (101 um) although the
       set mux serves both sets, 119.5 um apart; with the mux under the
       corridor the worst path is 105 to 135 um, 13 to 45% over 3.0's.
     - minor
     - The plan places the set mux and the replay's registers in the
       logic band under the corridor and estimates from the worst path.
     - ``flow/report_buses.tcl`` in ``runs/rect-placed-01.rst`` (mean
       +21%, longest 201 um, 318 ps of slack)
   * - 75
     - Shift-mode insertion was not stated; ``scan_clk`` from the left
       edge to the clock muxes at the top centre could reach about 400 ps.
     - minor
     - The plan says that the 80 and 350 ps targets hold for the
       functional clocks in the functional mode, as in 3.0, and how the
       shift arrivals are balanced. After the clock trees the shift
       arrivals at SS were 315.0, 315.1 and 323.6 ps on the three trees.
     - the clock-tree stage's log; sign-off ``clocks`` and the targets
       script on ``ratid_rect``
   * - 76
     - The top rows start at 110.16 um, not 110.04 um; bin pairs stand
       2.544 um apart at their backs; the capture banks draw about 4 mW
       each in sign-off's analysis, the register files 5.9 mW.
     - minor
     - Figures corrected in the plan.
     - none needed

The reviewer found the rest sound: the outline (417 rows by 4,170 sites,
exactly 2:1, and one row more over the limit), the band heights adding up
to 112.59 um, one row of banks being forced, the block and corridor widths,
the pin counts on each edge and the layers, the channel pin density (6.6
pins per um against 3.0's 6.5), 3.0's farthest sink at 208 um, the
crossing registers in the corridor, the bus budgets, the loss of the inner
corner's weak spot, and the goals' sums.
