The top's placement against its routed slack
=============================================

Run top-2 lay 108.4 ps pessimistic at placement, against the bar of 50 ps. To find the cause, the worst 300 setup
endpoints of the core clock at top-2's placement (``3_place.odb``, placement parasitics, ideal clocks, SS) were timed
again on top-2's routed and extracted database (``6_final.odb`` with its SPEF, SS), each at its worst path. 248 of
them are registers or macro pins that exist in both; the rest are ports and slice pins, left out here.

.. list-table::
   :header-rows: 1
   :widths: 50 14 14

   * - Endpoint
     - Placement (ps)
     - Routed (ps)
   * - ``u_key_table.g_macro[0].u_key.u_macro/wen_in``
     - +20.7
     - +75.3
   * - ``u_key_table.bypass[0]_reg/D``
     - +21.5
     - +63.1
   * - ``u_key_table.bypass_way[2]_reg/D``
     - +29.9
     - +75.4
   * - ``u_key_table.bypass_way[3]_reg/D``
     - +30.2
     - +75.3
   * - ``u_key_table.bypass[1]_reg/D``
     - +31.4
     - +76.4
   * - ``u_key_table.g_macro[1].u_key.u_macro/wen_in``
     - +34.2
     - +83.3
   * - ``u_key_table.bypass_way[0]_reg/D``
     - +35.6
     - +79.6
   * - ``u_key_table.bypass_way[1]_reg/D``
     - +36.2
     - +79.7
   * - ``u_key_table.pending_reg/D``
     - +79.3
     - +86.0
   * - ``u_key_table.previous_ok[1]_reg/D``
     - +84.6
     - +84.7
   * - ``u_key_table.previous_ok[0]_reg/D``
     - +85.8
     - +84.0
   * - ``u_log.staging_record[65]_reg/D``
     - +98.5
     - +39.1
   * - ``u_log.staging_record[64]_reg/D``
     - +101.8
     - +44.8
   * - ``u_log.staging_record[77]_reg/D``
     - +111.6
     - +57.4
   * - ``u_log.staging_record[78]_reg/D``
     - +112.0
     - +66.2
   * - ``u_log.staging_record[79]_reg/D``
     - +114.0
     - +59.8

Over the 248 endpoints the routed slack is 75.2 ps below the placement slack at the median, and from 178.9 ps below
to 54.6 ps above it. The eight worst placement endpoints, the key hash into the key macros' write enable and the
key bypass registers, gain 42 to 55 ps by the time they are routed: placement repaired no setup then, and the clock
tree stage's repair, with the key macros' clocks 23 to 40 ps after the registers, fixed them. The worst routed
endpoints, the log's record staging, lose about 60 ps from placement on. The ideal clocks at the slice pins were
not the cause: an ideal clock reaches a slice pin early by the slice's own clock tree delay in OpenSTA (the path
report shows it as "macro clock tree delay"), so a planned latency there counts it twice, as a trial of it showed
(+53.8 ps at placement, limited by a slice's ``scan_in`` input).

The fix is a setup repair at placement to the placement margin, as the later stages do. On top-2's placement it gives
+90.0 ps, the margin, in one pass of ``repair_timing`` (65 cells resized, 19 buffers). The SRAM clock pins are
planned at the registers' mean arrival (``CLOCK_MACRO_OFFSET`` 0), which the clock tree stages now build.

The endpoint lists are from scratch scripts in the build folder (``report_checks -format end`` on the placed
database, ``find_timing_paths -to`` on the routed one); they are not part of the flow.
