Trial placement of both levels
==============================

Run place-1 took both levels from the netlists of commit 688f592 through floorplan, power grid, global placement,
scan stitching, repair_design and detailed placement (``make place-top NUM_THREADS=8``). The top read the slice
through the abstract written from the placed slice, so the top's slice paths are estimates. Both levels meet the
placement target of a WNS within 5% of the period at SS.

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
     - 85.27 x 190.35
     - 388.37 x 242.73 (1.60:1)
   * - core (um)
     - 85.27 x 189.54
     - 384.05 x 238.41
   * - utilization after placement
     - 52% (cells, taps and macros)
     - 76% (the slices counted as macros)
   * - channels between slices
     -
     - 11.98 um
   * - scan chains
     - 4 of 1,120 to 1,122 flops
     - 4 core chains of 1,013 to 1,015 flops, 1 fabric chain of 88
   * - run time at 8 threads
     - 129 s global placement, 48 s detailed placement
     - 61 s global placement, 85 s detailed placement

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
     - +73.1
     - +8.7
     - -41.3
     - 0
     - 17.0%, 0
   * - top
     - +26.0
     - +26.0
     - -24.0
     - 0
     - 8.0%, 0

The flow mode leaves ``scan_en`` free so that shift paths get hold repair, and its worst slice paths run from the
``scan_en`` input (500 ps input delay) to the SE pins of the record queue. In func mode ``scan_en`` is held at 0, and
the worst slice endpoints are the coalescing buffer entries:

.. code-block:: text

   Startpoint: u_counter.update_entry[5]_reg
   Endpoint: u_counter.u_buffer.g_entry[4].bytes[2]_reg
       14.24  175.57   87.97  146.74 ^ _33260_/Y (INVx1_ASAP7_75t_L)
       19.84  158.67  105.50  403.58 v _34415_/Y (OR3x1_ASAP7_75t_SL)
       61.28  139.14   72.65  810.95 ^ place2051/Y (BUFx6f_ASAP7_75t_L)
                                868.03   data arrival time
                                 73.12   slack (MET)

The path is the tag match of the update against the eight entries, the join select and the shared adder. Its
weakest stage is an INVx1 driving ten loads with a 176 ps slew, which the clock tree stage's repair can size.

The worst top endpoints are the key macros' write enable and the bypass registers of the key table:

.. code-block:: text

   Endpoint                                          Required  Actual   Slack
   u_key_table.g_macro[0].u_key.u_macro/wen_in        920.00   894.03   25.97 (MET)
   u_key_table.bypass[0]_reg/D                        947.77   915.64   32.13 (MET)
   u_key_table.bypass_way[0]_reg/D                    946.21   911.68   34.52 (MET)

That is the key-write decision, which compares the lookup's set with the write's set in the same cycle (the write
goes at once unless the holding register cannot serve the other half). The fabric domain has over 700 ps of slack.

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
