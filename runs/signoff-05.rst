Fifth whole sign-off: port buffers at the outputs
=================================================

The first layout with a buffer at each output pin (commit 3d5f73e,
``flow/port_buffers.tcl``: 67 port buffers moved to their pins and 16
added on the scan outputs) went to GDS in 7 minutes 41 seconds. Its ECO
found no pin under the 3 ps margin: worst setup +28.8 ps, worst hold
+8.5 ps. The whole run with ``--record`` (18 minutes with 8 cores) failed
two checks::

  FAIL  electrical   12 of 13 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: res_ready
  FAIL  ir           1 of 2 items passed
          fail drop/VSS: 2.3174 % (at most 2), 16.2 mV at clkbuf_2_1_0__07020_ (73.17, 52.92)
  SIGNOFF FAIL ratid (not signed off): 27 passed; failed: ir, electrical

The views of this layout passed ``make views-check``
(``runs/views-01.rst``).

``res_ready``
-------------

The port's own buffer (``input875``) stood at the port after placement.
Hold repair after the clock tree put ``hold5131`` in front of it. The
repair after global routing then took both out, and ``res_ready`` drove
``_37885_/B`` directly. Fix: after the repair that follows the trees,
``flow/cts_post.tcl`` marks the single buffer at each signal port
``dont_touch`` (268 buffers), so that later repairs keep it.

VSS drop
--------

The worst VSS points lay along one row rail, y = 52.92 um, from 16.2 mV at
the clock buffer down to 12.2 mV 8 um away on either side. That rail is the
top of the last row below the capture banks of the lower half. The core's
M5 straps there ended at y = 52.40 (VSS) and 52.67 (VDD), one row short of
the memory grids' halo, and the grid builder had warned on both layouts
(1.0's too)::

  [WARNING PDN-0257] Rails beside macro u_capture.u_buffer.g_set\[0\].g_bank\[1\].u_bank.u_ram have no via up
  over two pitches of the straps: VSS (55.4400, 52.9110) - (98.5200, 52.9290) on M2

The rail was fed only from its ends, up to 43 um apart. On 1.0's layout
no large cell stood on it. On this one the clock tree put a ``BUFx16f``
there (``clkbuf_2_1_0__07020_``). Fix: the memory grids' halo, which keeps
the core straps off each memory, went from the rows' 1.08 um to 0.54 um
(``flow/pdn.tcl``). A grid built that way on the same floorplan gave no
PDN-0257 warning.
