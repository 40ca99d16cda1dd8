Trial placement of both levels
==============================

Runs place-1 (commit 688f592) and place-2 (commit 2d09021, the squarer's sums packed) took both levels from their
netlists through floorplan, power grid, global placement, scan stitching, repair_design and detailed placement
(``make place-top``, 8 and 6 threads). The top read the slice through the abstract written from the placed slice, so
the top's slice paths are estimates. Both levels meet the placement target of a WNS within 5% of the period at SS in
func mode. The figures below are place-2's; place-1's are in the table of runs.

Floorplan
---------

The slice outline follows from its synthesized area at 54% utilization, with an allowance for 3,500 hold buffers,
and from the height that gives the top its 1.6:1 outline. The plan's 78 by 176 um slice was sized for 25,000 cells
and would have given a die near 1.95:1 at this cell count.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - die (um)
     - 86.08 x 188.19
     - 384.91 x 240.57 (1.60:1)
   * - core (um)
     - 86.08 x 187.38
     - 380.59 x 236.25
   * - utilization after placement
     - 52% (cells, taps and macros)
     - 77% (the slices counted as macros)
   * - channels between slices
     -
     - 11.99 um
   * - scan chains
     - 4 of 1,120 to 1,122 flops
     - 4 core chains of 1,013 to 1,015 flops, 1 fabric chain of 88
   * - run time at 8 threads
     - 86 s global placement, 42 s detailed placement (6 threads)
     - 40 s global placement, 59 s detailed placement (6 threads)

Timing and congestion
---------------------

.. list-table::
   :header-rows: 1

   * - Level
     - WNS, func mode (ps)
     - WNS, flow mode (ps)
     - After the 50 ps placement margin (ps)
     - TNS (ps)
     - Global route usage, overflow
   * - slice
     - +64.3
     - +29.0
     - +14.3 (func), -21.0 (flow)
     - 0
     - 16.9%, 0
   * - top
     - +18.5
     - -111.1
     - -31.5 (func), -161.1 (flow)
     - 0 in func
     - 8.3%, 0

The flow mode leaves ``scan_en`` free so that shift paths get hold repair, but it also times ``scan_en`` at the
functional period. Its worst paths are the ``scan_en`` tree to over 5,000 SE pins: 1,007 ps of buffers from the
top's port to the displacement flops, 111 ps short. ``scan_en`` only changes in scan shift, which is timed at 10 ns,
so this miss says nothing about the functional clock; the flow mode must time ``scan_en`` at the shift period before
the clock tree stage repairs setup on it. In func mode ``scan_en`` is held at 0, and the worst slice endpoints are the
coalescing buffer entries:

.. code-block:: text

   Startpoint: u_counter.update_entry[2]_reg
   Endpoint: u_counter.u_buffer.g_entry[6].bytes[31]_reg
     9   11.36  102.77   60.38  125.36 v _33185_/Y (INVx1_ASAP7_75t_L)
    11   16.54  132.47   99.16  392.43 v _34381_/Y (OR3x1_ASAP7_75t_SL)
     8   11.00  138.36   85.92  865.71 ^ _36455_/Y (AND3x1_ASAP7_75t_L)
                                882.48   data arrival time
                                 64.32   slack (MET)

The path is the tag match of the update against the eight entries, the join select and the shared adder. Its weakest
stages are single-drive gates with eight to eleven loads and slews over 100 ps, which timing repair can size.

The worst top endpoints are the key macros' write enable and the bypass registers of the key table:

.. code-block:: text

   Endpoint                                          Required  Actual   Slack
   u_key_table.g_macro[0].u_key.u_macro/wen_in        920.00   901.52   18.48 (MET)
   u_key_table.bypass[0]_reg/D                        947.84   918.83   29.00 (MET)
   u_key_table.g_macro[1].u_key.u_macro/wen_in        920.00   888.91   31.08 (MET)

That is the key-write decision, which compares the lookup's set with the write's set in the same cycle (the write
goes at once unless the holding register cannot serve the other half). The fabric domain and the bounded crossings have over 670 ps of slack.

Pictures
--------

.. image:: anomaly_slice_3_place.png
   :width: 250

.. image:: anomaly_detector_3_place.png
   :width: 600

Not run
-------

Hold timing at FF, the clock tree, routing, extraction and every sign-off check after placement were not run. The
per-layer R and C of the placement stages is the first set from the kit's extraction rules and is not fitted yet.
