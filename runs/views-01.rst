Clock-to-output of the timing views
===================================

Release 1.0's view check (``make views-check`` on the views of commit
ab106fc) failed on 717 clock-to-output arcs. At SS the late arc lay up to
14.9 ps below the block's late arrival on ``res_data``, 8.5 on
``res_valid``, 18.3 on ``ring_dout`` and 83.6 on ``scan_out``, and the one
arc lay up to 26 ps above the block's earliest arrival. The causes were
found with single OpenSTA sessions on release 1.0's final DEF and SPEF
(func SS unless named), and with views written again from them.

What was found
--------------

The check read the tables at the wrong load.
   The writer gives each output pin a capacitance: the net's wire and pins
   inside the block, 41.48 fF on ``scan_out[2]`` and 1.62 fF on
   ``res_data[0]``. A parent's timer adds it to its own load. OpenSTA,
   with the view read as a cell in a wrapper netlist and 10 fF and 6 fF
   set on the two top ports, drove 11.62 fF and 47.48 fF from the model.
   The check read the tables at 10 fF and 6 fF. Read at the whole load,
   the 1.0 views' late arcs were within 3.5 ps on ``res_data``,
   ``res_valid``, ``ring_dout`` and ``cap_ready`` at every corner, and
   ``scan_out`` stayed 15.3, 16.6 and 17.4 ps short at SS, TT and FF.

The writer leaves out the wire after the last cell.
   Its table is the arrival at the pin with no load outside the block, plus
   the driver's own table delay at the load index, less that delay at the
   pin capacitance. The resistance of the wire between the driver and the
   pin is not in it. ``scan_out[2]`` was driven by a ``BUFx4`` 300 um from
   its pin. The block's arrival was 531.7 ps with no outside load and
   556.3 ps with 6 fF, of which the wire took 80.2 and 103.8 ps. The view
   gave 541.4 ps at 47.48 fF, 14.9 ps short. Its transition table is the
   driver's output slew (203.5 ps at that load), against 359.5 ps at the
   pin.

The load index wants ``set_load 0``.
   Views written with the SDC's port loads kept came out 34.0 ps long on
   ``res_data`` and 26.4 ps on ``res_valid`` at SS. The writer takes the
   driver's delay at the pin capacitance alone, so the outside load then
   counts twice.

The derates are not in the arcs.
   Views written with the SDC's 5% derates and with all derates set to 1
   were the same file for file.

One arc from the latest path.
   The writer merges every path to an output into one arc per clock edge
   and output edge, from the latest arrival. There is nothing for the
   earliest. Read at the whole load, the block's earliest arrival lay
   below that arc by up to 25.8 ps on ``res_data``, 25.5 on ``res_valid``,
   24.1 on ``ring_dout``, 23.4 on ``cap_ready`` and 22.3 on ``scan_out``
   in func SS, and by 28.0 ps on ``res_data`` in shift SS.

What was done
-------------

* Each output gets a buffer at its pin (``flow/port_buffers.tcl``), so
  that the wire after the last cell is a few fF. This is a layout change,
  and it mends the late arc where the cause lies. The flow's port buffers
  are moved there, and the scan outputs, which had none, get one.
* The writer cannot give an early arc. An early view per mode and corner
  is therefore generated (``flow/early_view.tcl``, in the same session as
  the late view). It is the writer's view with each output's
  clock-to-output and transition tables filled from the block's own
  earliest arrivals and slews, timed at each load of the axis. A parent
  reads it with ``read_liberty -min``. A single table cannot hold both,
  because the early and late arrivals of one output differ by up to 28 ps.
* The views are written with the derates at 1, so that the early view,
  which the generator times itself, carries no on-chip variation either.
* The check reads each output table at the view's pin capacitance plus
  the SDC's load. It compares the late arrival with the late view, the
  earliest with the early view, and setup and hold in both. The 3 ps or
  1% tolerance is unchanged and no arc is left out.

The first layout with port buffers (``runs/signoff-05.rst``) passed the
check, with the largest differences (ps) below.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup
     - hold
     - late clock-to-output
     - early clock-to-output
   * - func SS, TT, FF
     - 0.0
     - 0.0
     - -1.0
     - -0.1
   * - shift SS, TT, FF
     - 0.0
     - 0.0
     - -1.0
     - -0.1

The signed-off layout's figures are in ``runs/signoff-06.rst``.
