Hold margin fit
===============

In release 1.0 the clock tree and global route stages repaired hold at FF to ``HOLD_MARGIN`` (15 ps at both levels), and the ECO
repairs the routed database to ``ECO_HOLD_MARGIN`` (10 ps) on its own extraction. Slack at FF counts the 10 ps of
hold uncertainty, so these are slacks beyond it. The 15 ps had been set by judgement. This record measures how far
each endpoint's hold slack moves from each pre-route stage's estimate to the routed, extracted result, with flat
timing's loss added, and derives the margin that each stage would need. Every figure comes from the clean build
signoff-2 of commit 84f6603 (release 1.0), read by ``make fit-hold-margins`` with ``HOLD_BUILD`` set to that build
The sessions ran two at a time with 4 threads each.

Method
------

Only the parasitics differ between the views, because they are all taken on one netlist. ``5_route.odb`` and
``5_1_groute.odb`` have the same netlist. ``flow/report/hold_slacks.tcl`` writes the hold slack at FF of every
endpoint for one database, one parasitic source and one mode:

.. list-table::
   :header-rows: 1

   * - View
     - Database
     - Parasitics
     - Modes
   * - clock tree stage
     - ``5_route.odb``
     - ``estimate_parasitics -placement``, the build's layer RC
     - flow
   * - global route stage
     - ``5_1_groute.odb``
     - ``estimate_parasitics -global_routing``
     - flow
   * - routed
     - ``5_route.odb``
     - ``5_3_eco_before.spef``
     - flow, func, scan_shift
   * - level alone, final
     - ``6_final.odb``
     - ``6_final.spef``
     - func, scan_shift
   * - flat, final
     - both levels' ``6_final.v``
     - each level's ``6_final.spef``
     - func, scan_shift

The views reproduce the build's own figures. The global route view gives a hold WNS of 14.93 ps on the slice and
15.01 ps on the top, where the stage logs read ``after repair: ... hold WNS 14.9 ps`` and ``15.0 ps``. The routed view
gives 11.32 and 11.20 ps, against ``before the ECO: ... hold WNS 11.3 ps`` and ``11.2 ps``. The flat view gives
6.38 ps, the 6.4 ps of the build's flat timing at FF.

``scripts/fit_hold_margins.py`` takes, for each endpoint, its routed slack in the worse of the two sign-off modes,
adds the flat loss of that mode (flat slack less the level alone, on the final databases) and subtracts the stage's
slack. A slice endpoint gives one figure for each of the four copies. The endpoints counted are those whose stage
slack is under 40 ps. Selecting by the stage slack, and not by the routed slack, avoids a bias, because the endpoints
that land low after routing are mostly those that lost the most, and the question is where an endpoint left at the
stage's margin lands. Scan enable pins are left out, since neither sign-off mode checks them, and so are the top's
slice pins, which flat timing replaces with the slice's own port registers.

Results
-------

The change of hold slack from the stage to the routed, extracted and flat result, in ps:

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Endpoints
     - Figures
     - Lowest
     - p1
     - p5
     - p10
     - p50
   * - slice
     - clock tree
     - scan SI
     - 8,336
     - -21.5
     - -10.3
     - -3.8
     - -1.2
     - +0.9
   * - slice
     - clock tree
     - functional
     - 8,564
     - -17.5
     - -10.2
     - -3.7
     - -0.4
     - +2.0
   * - slice
     - global route
     - scan SI
     - 6,796
     - -6.2
     - -3.8
     - -2.3
     - -1.6
     - -0.3
   * - slice
     - global route
     - functional
     - 6,232
     - -14.0
     - -5.9
     - -4.2
     - -3.0
     - -1.0
   * - top
     - clock tree
     - scan SI
     - 1,358
     - -20.2
     - -10.1
     - -3.5
     - -2.0
     - +0.6
   * - top
     - clock tree
     - functional
     - 1,744
     - -20.3
     - -8.2
     - -1.1
     - -0.5
     - +0.7
   * - top
     - global route
     - scan SI
     - 1,162
     - -16.8
     - -4.2
     - -2.6
     - -1.9
     - -0.1
   * - top
     - global route
     - functional
     - 1,186
     - -11.4
     - -5.8
     - -2.4
     - -1.6
     - -0.7

The routed change alone, before the flat loss, differs from these figures by at most 0.3 ps at any percentile. The
routed slack in flow mode, with ``scan_en`` free, equals the worse of the func and scan_shift slacks at every counted
endpoint of both levels.

Flat timing takes almost nothing from hold. Over every endpoint, each copy and both sign-off modes, the loss is
under 0.05 ps at the first percentile, except for the top's functional endpoints:

.. list-table::
   :header-rows: 1

   * - Level
     - Endpoints
     - Figures
     - Lowest
     - p1
     - p5
     - p50
   * - slice
     - scan SI
     - 35,920
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - slice
     - functional
     - 41,040
     - -12.4
     - 0.0
     - 0.0
     - 0.0
   * - top
     - scan SI
     - 8,292
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - top
     - functional
     - 9,896
     - -36.1
     - -22.3
     - 0.0
     - 0.0

Inside a slice every register path shares the slice's clock pin, so flat timing changes only the paths from the
slice's inputs. The largest losses there fall on the counter store's port registers
(``u_counter.update_length[1]_reg/D``, -12.4 ps, at 71.6 ps of slack alone), where the slice alone assumes its 0 ps
minimum input delay. At the top, 174 endpoints lose more than 5 ps in func mode, the largest being ``scan_out`` ports
(-36.1 ps, at 214.1 ps of slack alone). None of these lies near the margin.

Margins
-------

The margin that brings the stated share of the counted endpoints to at least 10 ps, flat and routed, is 10 ps less
the matching lower percentile of the change. The second set counts only the endpoints from 15 to 25 ps at the stage,
which lie nearest the margin in use.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Endpoints
     - 90%
     - 95%
     - 99%
     - 95%, 15 to 25 ps
   * - slice
     - clock tree
     - scan SI
     - 11.2
     - 13.8
     - 20.3
     - 11.9
   * - slice
     - clock tree
     - functional
     - 10.4
     - 13.7
     - 20.2
     - 9.5
   * - slice
     - global route
     - scan SI
     - 11.6
     - 12.3
     - 13.8
     - 11.8
   * - slice
     - global route
     - functional
     - 13.0
     - 14.2
     - 15.9
     - 14.2
   * - top
     - clock tree
     - scan SI
     - 12.0
     - 13.5
     - 20.1
     - 12.6
   * - top
     - clock tree
     - functional
     - 10.5
     - 11.1
     - 18.2
     - 12.0
   * - top
     - global route
     - scan SI
     - 11.9
     - 12.6
     - 14.2
     - 12.6
   * - top
     - global route
     - functional
     - 11.6
     - 12.4
     - 15.8
     - 13.4

At 95%, rounded up to whole ps, the figures are these:

.. list-table::
   :header-rows: 1

   * - Level
     - Clock tree
     - Global route
     - Before
   * - slice
     - 14 ps
     - 15 ps
     - 15 ps
   * - top
     - 14 ps
     - 13 ps
     - 15 ps

The 15 ps in use covers 95% at every stage and level. The clock tree stage's placement estimate has the wider
spread (1% of endpoints lose 8 to 10 ps), so 99% would need about 20 ps there and 16 ps at global route. Global
route repairs hold again on its own view, so the routed result follows the global route margin, and the clock tree
margin decides only how much of the repair is left to global route. The flow now takes these figures as each stage's
own hold margin (``hold_margins`` in ``flow/tech/margins.tcl``) in place of the one ``HOLD_MARGIN`` of a level.

Not covered
-----------

The clock tree view is the placement estimate on the routed netlist. It leaves out what the tree stage's own netlist
differed by (the route stage's clock balancing and global route's hold cells), and the top's tree stage ended with
hold WNS -37.8 ps (``RSZ-0064 Unable to repair all hold checks within margin``), whose endpoints appear in the
under 40 ps set at their routed netlist's slack. The flat loss comes from the final databases, after the ECO, and is
added to the routed change before the ECO. This assumes that the ECO's edits do not change an endpoint's context.
Its tail lies far from the margin, so the effect on the fit is small. Only one build was read, and the result
covers only FF. The ECO's own setup sizing after its hold repair is not part of the fit. On the top it took hold at
FF from 11.2 to 6.4 ps (``after the ECO: ... hold WNS 6.4 ps``), which no stage margin covers.
