RTL freeze
==========

Release 2.0
-----------

The 2.0 RTL is frozen at commit 6ad909c, which puts release 1.1's prefix
floor test into ``rtl/`` (the 1.1 patch applied, equal file for file to
the copy that the 1.1 build patched). The reason for the change is 1.1's
ECO (``runs/eco-11.rst``): a DC or in-band tone set the prefix flags. From
here on, an RTL change needs a reason from a report, a review or a failing
test, given in its commit message. The outline is unchanged
(``FROZEN_DIE_HEIGHT`` in ``flow/config.mk``).

.. list-table::
   :header-rows: 1

   * - figure (synthesis of the 2.0 RTL)
     - value
   * - cells, of them registers
     - 33,080, 5,955
   * - standard-cell area after synthesis
     - 4,583.6 um2
   * - starting utilization over the L (floorplan check, spares left out)
     - 54.2%

Release 1.0
-----------

The RTL is frozen at commit 63e5744, the last commit that changes ``rtl/``.
The first routed runs and the full sign-off runs called for no further RTL
change: their misses are in the layout (shift-mode hold, slew on the scan
enable, port buffers) and in the sign-off configuration. From here on, an
RTL change needs a reason from a report, a review or a failing test, given in
its commit message.

The outline was fixed from the frozen netlist's area at 53% starting
utilization and is now given to the floorplan as ``FROZEN_DIE_HEIGHT`` in
``flow/config.mk``:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis (four lanes)
     - 32,154, of them 5,851 registers
   * - standard-cell area after synthesis
     - 4,657.6 um2
   * - macro area (8 x fakeram_256x64, 10 x fakeregfile_128x64)
     - 8,426.9 um2
   * - die, the bounding rectangle
     - 215.838 x 143.910 um (31,061 um2)
   * - notch, upper right
     - 86.346 x 64.800 um, from (129.492, 79.110)
   * - core L
     - 24,693.6 um2
   * - starting utilization over the L
     - 53.0%

The two lane counts were compared at the first synthesis: two lanes gave
27,750 cells after synthesis and 34,686 components after global placement
(taps included), four lanes 32,071 cells after synthesis and about 41,700
placed cells after routing (taps included, fill and decap excluded). Four
lanes come nearer the planned 50,000 placed cells.

Placed timing of the frozen RTL at SS, functional mode, with scan flops,
clock gates, 5% OCV and uncertainty, from the flow's stage metrics
(``make cts BUILD=build/lead-place``):

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
   * - global placement
     - -21.9
     - -41
   * - placement with repair and legalization
     - -79.4
     - -2,331
   * - clock tree with repair
     - +12.6
     - 0

The placed report of the project's own placement script, with placement
parasitics, reads -127.2 ps on the 15 kHz scorer's threshold product and
-82.4 ps on a decimator sum at global placement. Both are met after the
clock tree's repair.
