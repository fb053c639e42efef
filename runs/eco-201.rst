Metal-only ECO of release 2.0.1
===============================

``make eco-gds`` patched the routed 2.0 database that ``make`` rebuilds
from the unchanged 2.0 RTL and scripts (``build/ratid/results/asap7/ratid/base``)
and wrote the result as the fill stage of the flow variant ``2.0.1``, from
which the flow's own final stages reported, extracted and streamed the
GDS. In the signing build of commit 37d3a16 the rebuilt 2.0 gave views
byte-equal to the committed 2.0 views, so the patched layout is the
released one (``runs/signoff-12.rst``).

Patch
-----

``eco/ring_defaults.py`` compared the ``DEFAULTS`` of the released and the
patched ring and listed four bits; ``eco/patch.tcl`` found each bit's gate
and the nearest free spare of the other kind by query:

.. code-block:: text

   ring_defaults: bit 16 from 0 to 1
   ring_defaults: bit 18 from 0 to 1
   ring_defaults: bit 19 from 0 to 1
   ring_defaults: bit 20 from 1 to 0
   eco patch: reset nets of the NAND2 defaults: net3602 net3595
   eco patch: reset nets of the NOR2 defaults: net3600 net3596 _10108_ net3604 net3603 net3601 net3598 net3599 net3597 net3877
   eco patch: 40 free NAND2 and NOR2 spares in the ring clusters
   eco patch: bit 16 0->1: _40310_ (NOR2xp67_ASAP7_75t_R) replaced by spare_ringn3_NAND2x1_3, 1.09 um from the register
   eco patch: bit 18 0->1: _40312_ (NOR2xp67_ASAP7_75t_R) replaced by spare_ringn3_NAND2x1_2, 2.82 um from the register
   eco patch: bit 19 0->1: _40313_ (NOR2xp67_ASAP7_75t_R) replaced by spare_ringn3_NAND2x1_1, 3.72 um from the register
   eco patch: bit 20 1->0: _40314_ (NAND2xp67_ASAP7_75t_R) replaced by spare_ringn3_NOR2x1_3, 2.53 um from the register
   eco patch: 4 spares used, 11 nets changed, 11 of them had wires
   eco patch: 44228 signal nets held
   eco check: 0 rule violations, 0 wiring faults

Each new NAND2 reads the bit's shift-register QN and the inverted ring
reset ``net3595``, the NOR2 the QN and the reset ``net3603``, the same nets
that the unchanged defaults of each kind use. The 11 changed nets are the
four D nets (``_10125_``, ``_10127_`` to ``_10129_``), the four QN nets
(``_00977_``, ``_00979_`` to ``_00981_``), the two reset nets and the
cluster's tie net ``spare_ringn3_lo``. The estimate written into
``signoff/ratid_201.toml`` before the run was 11: a D and a QN net per bit,
one reset net per polarity and the tie. Routing the 11 nets with every
other net held took under a second; the whole patch session 3 s. The wire
grew from 322,090 to 322,107 um and no layer below M2 carries a wire.

.. image:: eco-201.png

The picture shows the changed nets and the cells on them around cluster
ringn3 (``make eco-picture``).

Sign-off's frozen check
-----------------------

.. code-block:: text

   PASS  frozen       9 of 9 items passed
         base_layers 0 changes, ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
         layer/V7 0 changes, layer/M8 0 changes, layer/V8 0 changes, layer/M9 0 changes
   PASS  goals        8 of 8 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=11

The plan first held M1 as a layer. A first trial, with a provisional
value of 12 (three bits), failed that item with
``layer/M1: 9 changes: _00979_ (VIA12 new at 165.645 46.323) ...``: a new
connection lands on a cell's M1 pin with a V1 via, which the check counts
on M1. No M1 wire was drawn. The plan in ``doc/layout.rst`` and
``doc/integration.rst`` now says so, and the table holds the cells and
their M1 shapes as base layers and the supply layers above M7 as layers.

Spares
------

``make eco-spares`` passed with the ECO's list (``spare-used: 4 spares of
the fix wired in``). ``make eco-spares-fault`` wired one more spare of
ringn3 and put a listed one back on its tie; the check failed with
``spare-inputs FAILED: spare_ringn3_NAND2x1_0/A on _00977_, not on the
cluster's tie`` and ``spare-used FAILED: spare_ringn3_NAND2x1_3/A still on
the cluster's tie``. ``make eco-check-fault`` moved a spare input onto a
routed net and shifted a gate off its wires by one site; the routing check
counted 17 rule violations and 12 wiring faults and failed. With
``ECO_REACH`` at 1 um the patch stopped with ``bit 16: the nearest NAND2
spare spare_ringn3_NAND2x1_3 lies 1.1 um away, beyond 1``.

What the ring clusters have left after the fix:

.. list-table::
   :header-rows: 1

   * - cluster
     - centre (um)
     - NAND2 left
     - NOR2 left
     - other cells
   * - ringn3
     - 165.9, 46.3
     - 1 of 4
     - 3 of 4
     - all (2 AO22, AOI21, OAI21, 2 INV, 2 flops, ties)
   * - ringn5
     - 181.2, 40.8
     - 4
     - 4
     - all
   * - ringn1, ringn2, ringn4
     - 130.8, 41.2; 196.5, 43.7; 190.3, 21.9
     - 4 each
     - 4 each
     - all

Ring bits 10 to 14 have only ringn3 within 16 um, so a later fix that sets
more than one of them must reach farther (``doc/design_review.rst``,
row 36).

Against release 2.0
-------------------

Both columns come from the same ``make signoff`` on commit 37d3a16: 2.0
from its sign-off and own checks, 2.0.1 from ``runs/signoff-12.rst`` and
its own checks. Every figure equals 2.0's to the reported digit; the
worst paths lie away from the ring.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0
     - 2.0.1
   * - setup func SS / TT / FF (ps)
     - +25.8 / +198.6 / +223.9
     - +25.8 / +198.6 / +223.9
   * - hold func SS / TT / FF (ps)
     - +30.9 / +21.0 / +12.7
     - +30.9 / +21.0 / +12.7
   * - setup shift SS / TT / FF (ps)
     - +4,307.2 / +4,447.3 / +4,523.0
     - +4,307.2 / +4,447.3 / +4,523.0
   * - hold shift SS / TT / FF (ps)
     - +30.9 / +19.6 / +5.9
     - +30.9 / +19.6 / +5.9
   * - drop VDD / VSS (estimate)
     - 1.10% / 1.52%
     - 1.10% / 1.52%
   * - SLVT share of cells
     - 11.4%
     - 11.4%
   * - hold buffers
     - 240.2 um2, 4.08%
     - 240.2 um2, 4.08%
   * - skew SS core / cap / ring (ps)
     - 42.6 / 10.8 / 10.6
     - 42.6 / 10.8 / 10.6
   * - insertion SS core / cap / ring (ps)
     - 225.3 / 258.4 / 173.9
     - 225.3 / 258.4 / 173.9
   * - standard cells, cell area
     - 40,740, 5,892.7 um2
     - 40,740, 5,892.7 um2
   * - wire
     - 322,090 um
     - 322,107 um
   * - power on the workload at TT (estimate)
     - 106.95 mW
     - 106.95 mW

Hold at the fast corner on the changed pins, from the review's timing
session (func FF, OpenSTA on the 2.0.1 DEF and SPEF): ``update_reg`` D of
bits 16, 18, 19 and 20 at 33.2, 36.3, 36.8 and 40.5 ps (2.0: 37.5, 39.8,
37.3 and 33.6 ps); the LVT spares are faster than the RVT gates they
replace, and the longer QN nets slowed the shift path (51 to 57 ps before,
59 to 63 ps after).

Not done
--------

The old gates were left in place with their inputs on their nets; they
switch with the shift register and add untestable faults for a test
program. The greedy choice of the nearest spare was kept.
