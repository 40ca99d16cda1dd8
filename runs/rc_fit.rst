Layer RC fit on the routed slice
================================

The pre-route stages time their wires with the per-layer R and C of ``flow/tech/layer_rc.tcl``. Its first set came
from the kit's OpenRCX rules alone, with each layer's capacitance taken from the densest pattern of the rules
(minimum spacing on both sides, routed layers above and below). The fit replaces that with values that reproduce
OpenRCX on this block's own routes.

``flow/rc/routed_wires.py`` orders every net's wires as the extraction does and sums the routed length per layer and
the vias per cut layer. ``flow/rc/fit_layer_rc.py`` then fits R per um for each layer and R for each via to every
net's total extracted resistance, and C per um for each layer to its total capacitance (ground and coupling), by least
squares over the nets. Three routed slices were fitted, each extracted by OpenRCX with the kit's
``rcx_patterns.rules`` (``make extract-rc``, 9 s at 3 threads). The main build's ``6_final.odb`` with the final
stage's own SPEF gives the same values as its ``5_route.odb`` with ``make extract-rc``.

.. list-table::
   :header-rows: 1

   * - Database
     - Source
     - Nets fitted
     - Routed wire (um)
   * - route-1
     - ``5_route_unfilled.odb`` of run route-1 (commit f3faf1f), before filler placement, 2 router markers
     - 35,531
     - 230,872
   * - main build
     - ``5_route.odb`` of the main build with the floorplan of commit 82dee47, 0 router markers
     - 35,755
     - 229,989
   * - trial 1
     - the main build's netlist placed and routed again at 3 threads with the main build's fit and trial margins
       (commit 6b0660e), 0 router markers
     - 36,381
     - 230,467

Fitted values
-------------

The slice routes on M2 to M6, so M1, M7 to M9 and the vias above V4 carry too little wire for a fit and keep the
first set's values. M7 will be fitted from the top's routed database.

.. list-table::
   :header-rows: 1

   * - Layer
     - Routed length, main build (um)
     - R fitted (kohm/um)
     - R first set
     - C fitted, route-1 (fF/um)
     - C fitted, main build
     - C first set
   * - M2
     - 50,768
     - 0.02975
     - 0.02971
     - 0.1753
     - 0.1786
     - 0.1957
   * - M3
     - 90,535
     - 0.03128
     - 0.03129
     - 0.1560
     - 0.1527
     - 0.2018
   * - M4
     - 46,814
     - 0.01801
     - 0.01804
     - 0.1730
     - 0.1751
     - 0.2243
   * - M5
     - 39,418
     - 0.01899
     - 0.01899
     - 0.1649
     - 0.1597
     - 0.2267
   * - M6
     - 2,454
     - 0.01189
     - 0.01188
     - 0.1754
     - 0.1679
     - 0.2165

The fitted resistance of the three databases agrees to within 0.1%, and trial 1's capacitance is within 2% of the
main build's on M2 to M5. The vias V1 to V3 fit at 17.5 to 17.8 ohm against the platform's 17.2 ohm, and V4
at 12.2 ohm against 11.8 ohm. Vias carry 51% of the signal nets' resistance. The pre-route stages see no vias, so the fitted ``set_wire_rc`` values fold them into the wire
resistance: 0.0533 kohm/um and 0.1643 fF/um for signal nets and 0.0501 kohm/um and 0.1643 fF/um for clock nets on
the main build, against 0.0305 kohm/um and 0.1987 fF/um from the first set's M2 and M3.

The residuals of the main build's fit, over the 7,425 nets of 5 um and more, are these:

.. code-block:: text

   residual R over 7425 nets of 5 um and more: rms 0.12%, 95th percentile 0.26%, within 5% 100.0%, within 10% 100.0%, total +0.11%
   residual C over 7425 nets of 5 um and more: rms 15.44%, 95th percentile 31.34%, within 5% 35.0%, within 10% 62.1%, total +0.01%

Resistance depends on the layer alone, so it fits exactly. Capacitance scatters by 15% from net to net because the
coupling of each net depends on its neighbours, which a per-layer value cannot carry. On route-1, adding a term per
via or per pin took the scatter only from 15.6% to 15.0%, so the fit keeps the layer terms. The fitted capacitance is
9% to 30% below the first set on every layer, since the rules' densest pattern is far denser than this route.

Delay correlation
-----------------

``make correlate-rc`` times the worst 1,000 setup paths at SS (flow mode, one path to each endpoint) with the
extraction, then the same endpoints twice with the layer RC under test: on the routed wires, through an RC network
that ``routed_wires.py`` builds from the same routes with the per-layer values, and on the global routes that the
database keeps (``estimate_parasitics -global_routing``). Data path delay runs from the launching clock pin to the
endpoint, so clock to output is in it and the clock tree is not. The check fails when fewer than 95% of the paths are
within 5% on the routed wires. The global routes' figure is printed beside it but not held to the limit, because
their tree shapes and detours differ from the routed wires whatever the layer RC, as the trials show below.

.. list-table::
   :header-rows: 1

   * - Database
     - Layer RC
     - Within 5%, routed wires
     - Mean, routed wires
     - Within 5%, global routes
     - Mean, global routes
   * - route-1
     - first set
     - 70.7%
     - +3.70%
     - 67.4%
     - +4.78%
   * - route-1
     - route-1 fit
     - 99.8%
     - -0.42%
     - 100.0%
     - +0.68%
   * - route-1
     - route-1 fit scaled by 1.3 (self-test)
     - 39.2%
     - +6.36%
     - 6.4%
     - +7.41%
   * - main build
     - first set
     - 71.4%
     - +4.10%
     - 61.3%
     - +5.26%
   * - main build
     - route-1 fit
     - 99.9%
     - -0.14%
     - 99.7%
     - +0.84%
   * - main build
     - main build fit
     - 99.9%
     - -0.20%
     - 99.6%
     - +0.80%
   * - trial 1
     - main build fit
     - 100.0%
     - -0.78%
     - 93.6%
     - -0.14%
   * - trial 2
     - main build fit
     - 100.0%
     - -0.74%
     - 93.6%
     - -0.51%
   * - trial 3
     - main build fit
     - 99.1%
     - -1.01%
     - 93.5%
     - -0.39%

The fit of one route serves the next, since route-1's values meet the limit on the main build's route as well as the
main build's own. On the main build, the worst path with its own fit is ``u_counter.u_buffer.older[18]_reg/SI`` at
+7.5% (181.5 ps extracted). Of the 1,000 paths, 23 start at a counter macro, whose Liberty is typical only, so their
figures are estimates.

Stage margins
-------------

``make correlate-margins`` compares each pre-route stage's WNS less its margin with the routed, extracted WNS, which
must lie from 0 to 50 ps above it. The main build ran every stage with the first set and the margins of commit
82dee47, and its routed WNS at SS with the extraction is +27.1 ps (``6_final_metrics.json``). It meets the limit:

.. code-block:: text

   stage            WNS ps  margin ps  margined ps    routed ps   difference
   3_place            67.8       50.0         17.8         27.1         -9.3
   4_cts              39.3       40.0         -0.7         27.1        -27.9
   5_1_groute          1.4        0.0          1.4         27.1        -25.7
   correlate_margins: PASS

The fitted values change what each stage reads. ``flow/rc/stage_wns.tcl`` timed the main build's stage databases
again at SS with the main build's fit, which reproduces the stages' own figures when it is given the first set. The
databases were not repaired with the fitted values, so these figures are estimates.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS, first set (ps)
     - WNS, fitted (ps)
     - Margins that meet the limit (ps)
   * - placement
     - +67.8
     - +85.2
     - 58 to 108
   * - clock tree
     - +39.3
     - +31.9
     - 5 to 55
   * - global route
     - +1.4
     - +30.8
     - 4 to 54

The same timing of route-1's databases (routed WNS +12.7 ps) gave ranges of 70 to 120 ps, 11 to 61 ps and 15 to
65 ps. The lower capacitance makes the placement and global route stages read 17 to 29 ps better, so the fitted layer
RC needs larger margins there.

Trial builds with the fitted values
-----------------------------------

Three trials placed and routed the main build's netlist again with the main build's fit, each in a scratch build at
3 threads, so their placement and route differ from a run at the flow's thread counts (detailed route 3,370 to
3,841 s, 12.4 GB). They share one placement and differ in the clock tree and global route margins. The first ran at
commit 6b0660e and the others at 01a8d93 and f841dd5, whose clock tree changes touch only the top.

.. list-table::
   :header-rows: 1

   * - Trial
     - Margins, placement, clock tree, global route (ps)
     - Stage WNS, clock tree and global route (ps)
     - Routed WNS (ps)
     - Margined less routed, placement, clock tree, global route (ps)
     - Within 5%, routed wires
     - Within 5%, global routes
   * - 1
     - 90, 40, 30
     - +39.8, +31.5
     - -9.2
     - -14.3, +9.0, +10.7
     - 100.0%
     - 93.6%
   * - 2
     - 90, 50, 45
     - +47.7, +45.6
     - -3.3
     - -20.2, +1.0, +3.9
     - 100.0%
     - 93.6%
   * - 3
     - 90, 60, 55
     - +58.6, +55.2
     - +14.0
     - -37.5, -15.4, -13.8
     - 99.1%
     - 93.5%

The third trial meets both limits:

.. code-block:: text

   stage            WNS ps  margin ps  margined ps    routed ps   difference
   3_place            66.5       90.0        -23.5         14.0        -37.5
   4_cts              58.6       60.0         -1.4         14.0        -15.4
   5_1_groute         55.2       55.0          0.2         14.0        -13.8
   correlate_margins: PASS

The first two trials missed because the worst routed paths, from ``u_counter.update_entry`` to the packet counts of
the coalescing buffer entries, pass ``place2072`` (BUFx24, 80 sinks, 101 fF), and the global routes miss the
resistance of its routed tree to the far sinks. In the first trial:

.. code-block:: text

   extracted:      80  100.8   26.7   43.8 1026.0 v place2072/Y (BUFx24_ASAP7_75t_L)
                    1    0.6   83.4  148.0 1174.0 ^ _36537_/Y (NAND2x1_ASAP7_75t_SL)
   global routes:  80  103.1   66.3   52.0 1059.8 v place2072/Y (BUFx24_ASAP7_75t_L)
                    1    0.7   47.2   70.3 1130.1 ^ _36537_/Y (NAND2x1_ASAP7_75t_SL)

The step from the buffer through the wire and the NAND2 takes 148.0 ps with the extraction and 70.3 ps on the global
routes, and the path's data delay is 7% short on the global routes (819.4 ps against 882.1 ps). With the same fitted
values on the routed wires the path is 1.0% short, so the layer RC holds and the global route's tree of this net is
the cause. In the third trial the net still has its 80 sinks, and 53 of the worst 1,000 paths, all into packet
counts, are still more than 5% short on the global routes, so the larger margins cover the gap rather than remove
it. A fanout limit or a split of that load at placement repair would take the gap away at its source, and has not
been tried.

The margins of the third trial lie above the ranges that the re-timed main build gave for the clock tree (5 to 55 ps)
and global route (4 to 54 ps), which were not repaired and rest on the route of the first set. A full build with the
fitted values and these margins at the flow's thread counts is needed to confirm them.

The main build with the fitted set
----------------------------------

From commit 0ee12c8 the stages read the fitted set of the main build (``flow/rc/layer_rc_fitted.tcl``), with margins
of 90, 60 and 55 ps, and the slice was built again from synthesis at the flow's thread counts (run route-3 in
*Runs*). Its routed and extracted WNS at SS is +37.9 ps, and both checks pass on it:

.. code-block:: text

   layer RC on                within       mean     lowest    highest
   routed wires                97.2%     -0.75%     -9.72%     +8.59%
                            worst u_counter.write_data[58]_reg/D, 768.2 ps extracted, -9.72%
   global routes, no limit     96.9%     +0.49%     -8.63%     +8.35%
   correlate_rc: PASS

   stage            WNS ps  margin ps  margined ps    routed ps   difference
   3_place            89.6       90.0         -0.4         37.9        -38.3
   4_cts              61.3       60.0          1.3         37.9        -36.6
   5_1_groute         53.3       55.0         -1.7         37.9        -39.6
   correlate_margins: PASS

Each stage is 37 to 40 ps pessimistic, within the 50 ps bar but near it. Placement reads 23 ps better than in the
trials because its worst paths had ended at the scan_out ports, which now have their own buffers from placement on.

Not done
--------

The fit rests on the slice alone. M7, which only the top routes on, keeps the rules' value. The levels share the
margins. The top's placement reads 20.7 ps of WNS, which less the 90 ps margin is -69.3 ps, more than 50 ps under any
routed WNS that passes sign-off. The top needs margins of its own, which change the
technology set-up and so every stage of the slice too.
