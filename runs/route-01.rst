Routing faults at the memory and notch pins
===========================================

Global routing had no overflow left after eight extra passes (22 gcell
edges over the adjusted capacity, all with free tracks). Detailed routing
then stopped with 1,080 faults in three places::

  Violations left: 403 Metal Spacing on M4, 174 Lef58SpacingEndOfLine on M4,
  145 Short on M4, 115 Lef58EolKeepOut on M4, 95 Lef58SpacingEndOfLine on M5,
  94 Short on M5, 47 Corner Spacing on M4, 3 Cut Spacing on V4.
    27 at ( 45.52 15.94 ) - ( 45.59 17.26 ): pins or wires hemmed in by
       obstructions or supply wires

Notch pins
----------

140 faults lay on the capture pins along the notch, each an end-of-line
fault between the pin and the notch's routing obstruction, which started
exactly at the pin's end (x = 129.492 um). The obstructions now start 0.1 um
inside the notch, more than the 0.04 um end-to-end spacing of M4 and M5.
The placement blockage still covers the whole notch.

Bin memory pins
---------------

The other faults sat at the pins of single bin memories, and moved from one
memory to another as their placement changed. The pins are 24 nm squares on
M4 at the memory's edge, and the faulty memories were the ones whose pin
edge fell half an M5 track (0.024 um) off the track that the clean ones
used. Memories on the 0.054 um site grid drift across the 0.048 um track
grid, so the pair step now is a multiple of 0.432 um, and the R0 memory of
each pair sits 0.108 um past such a multiple, which puts its pin edge on a
track.

The last six faults were at the top pins of the lower capture banks, which
abutted the banks above them. The stacked banks are now two halos
(2.16 um) apart.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - faults after detailed routing
   * - 1
     - none
     - 1,080
   * - 2
     - notch gap, bin pairs at a whole number of M5 strap pitches
     - 354 (second and fourth pair)
   * - 3
     - bin pairs at multiples of 0.432 um
     - 580 (four of the five R0 memories)
   * - 4
     - R0 pin edges on a track
     - 6 (stacked capture banks)
   * - 5
     - stacked banks apart
     - 0

Hazard: the capture banks' x positions follow the notch, and so the
synthesized area. They routed clean at every size seen so far, but they are
not aligned to the tracks as the bin memories are.
