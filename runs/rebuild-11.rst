Release 1.1 rebuilt from its commit
===================================

Release 1.1 was rebuilt from a clean clone of its release commit, with
nothing taken from another build:

.. code-block:: text

   git clone REPOSITORY ratid-1.1 && cd ratid-1.1 && git checkout cb27597
   make eco-gds
   signoff run signoff/ratid_eco.toml --only slack -j 8 --out build/signoff/rebuild-slack

``make eco-gds`` ran the 1.0.1 flow from synthesis to its routed and
hold-mended database, then the 1.1 patch, its timing ECO, the final
report and the GDS, in 628 s at the thread counts that ``tools/tools.mk``
pins (8 for the layout, 6 for the other steps). The slack group of
sign-off took 117 s and passed 42 of 42 items (SIGNOFF PARTIAL, as
``--only`` gives).

Its worst setup and hold, in ps, equal those of the signing run
(``runs/signoff-07.rst``) at every mode and corner, and the two recorded
figures equal the ``ratid_eco`` row of ``runs/signoff.csv`` to the last
digit (setup 0.019995 ns, hold 0.003031 ns):

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup, rebuilt
     - hold, rebuilt
     - setup, run 7
     - hold, run 7
   * - func SS
     - +20.0
     - +26.9
     - +20.0
     - +26.9
   * - func TT
     - +225.0
     - +20.4
     - +225.0
     - +20.4
   * - func FF
     - +278.9
     - +13.3
     - +278.9
     - +13.3
   * - shift SS
     - +4,296.7
     - +10.4
     - +4,296.7
     - +10.4
   * - shift TT
     - +4,431.8
     - +5.6
     - +4,431.8
     - +5.6
   * - shift FF
     - +4,508.6
     - +3.0
     - +4,508.6
     - +3.0

The worst paths are the same: ``narrow_imag[10]`` to ``imag_hl[15]`` in
the 30 kHz scorer for setup at func SS, and ``cap_data[57]`` into the
crossing FIFO for hold at shift FF.

From this point ``main`` holds the 1.1 function in ``rtl/`` itself, and
the patches, the ECO scripts and ``signoff/ratid_eco.toml`` stay at the
release commits; ``doc/release.rst`` gives the commands of each earlier
release.
