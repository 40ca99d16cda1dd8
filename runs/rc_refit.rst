Layer RC refit by relative error
================================

The top's layer RC check on the clean build signoff-1 first stopped on a warning of its estimate from global routes
(EST-0026). With that warning listed instead (see below), the check on the routed wires read 78.7% of the top's worst
1,000 setup paths within 5%, against the 95% of the specification's section Layer RC, with the top's set fitted on
top-2. This record gives what was read, the change of fit and the figures of each set on signoff-1's routed
databases. Every figure here comes from ``scripts/correlate_rc.py`` run on signoff-1's ``6_final.odb`` and
``6_final.spef`` of each level (commit 72abaa1's build), at commit 474c9dc's scripts.

What the old set missed
-----------------------

The 1,000 endpoints fell into the top's units as below, with the top-2 set (least squares of each net's absolute C).

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints
     - Over 5%
     - Mean error
   * - ``u_ingress``
     - 497
     - 2
     - -0.18%
   * - ``u_key_table``
     - 394
     - 209
     - +4.66%
   * - ``u_log``
     - 103
     - 0
     - +2.03%
   * - others (dispatch, window, host, command, one slice pin)
     - 6
     - 2
     - +1.54%

In signoff-1 the key table's paths, which top-2 had not listed among its worst, came into the worst 1,000. Read
stage by stage in OpenSTA, the path from ``u_key_table.request_slot[5]_reg`` to ``u_key_table.g_valid[1].row[3]_reg``
has short nets in the key table whose load the set read 17 to 19% high: 9.8 against 8.4 fF on the flop's output and
9.4 against 7.9 fF on the hold buffer after it. Refitting the same absolute least squares to signoff-1's own top gave
82.9%. Over all of signoff-1's top nets the absolute fit's C was unbiased in total (-0.11%), with an rms error of 20%
a net; it follows the long nets, whose absolute C dominates the sum, while a path's delay sums each net's error as a
fraction of that net.

The change
----------

``flow/rc/fit_layer_rc.py`` now fits C per um by each net's relative error (each row weighted by the inverse of the
net's extracted C). R is fitted as before, and fits within 0.3% either way. Both levels' sets were fitted again from
signoff-1 with ``make fit-rc RC_RUN=signoff-1``, so both come from one build by one method.

.. list-table::
   :header-rows: 1

   * - Set, checked on signoff-1
     - Routed wires within 5%
     - Mean
     - Lowest
     - Highest
     - Global routes within 5% (no limit)
   * - top, top-2's set (absolute)
     - 78.7%
     - +1.97%
     - -11.16%
     - +17.79%
     - 67.3%
   * - top, refit to signoff-1, absolute
     - 82.9%
     - +1.97%
     - -9.30%
     - +16.74%
     - 67.1%
   * - top, refit to signoff-1, relative (now)
     - 99.1%
     - -0.28%
     - -12.47%
     - +13.84%
     - 95.9%
   * - slice, its set from the main build (absolute)
     - 99.8%
     - -0.84%
     - -6.35%
     - +4.55%
     - 99.7%
   * - slice, refit to signoff-1, relative (now)
     - 99.2%
     - -1.67%
     - -7.53%
     - +3.15%
     - 99.5%

The relative fit's capacitances (fF/um) are, for the slice and then the top: M2 0.166 and 0.161, M3 0.154 and 0.143,
M4 0.151 and 0.169, M5 0.140 and 0.122, M6 0.148 and 0.204. The slice now routes 2,631 um of M6, over the fit's floor
of 2,000 um, so its M6 is fitted too. M7 keeps the rules' values at the top (1,565 um routed). The relative fit reads
the total wire C of all nets 6.6% (slice) and 7.7% (top) under the extraction, since the long nets, which carry
most of the C, lie over the fitted line; a long net's estimate is therefore optimistic by about that much, which the
stage margins carry. The slice's set moves its paths 0.8% faster than the set that signoff-1 ran with, and the top's
2.2% faster; the top's margins were set with that in view (specification, section Stage margins).

The estimate from global routes
-------------------------------

On signoff-1's top the estimate from global routes warns ``EST-0026 Missing route to pin hold4900/Y in net net4900``
and leaves that net's driver partly annotated. The ECO had resized ``hold4900`` from ``HB4xp67`` to ``BUFx2``; its
output pin moved from x = 156.778 to 156.651 um, across a GCell edge at 156.750 um, and the incremental global route
rerouted 17 of the 22 edited nets and kept this net's guides. A fresh ``global_route`` of the final database in the
check's own session left the same warning, so the global router and the estimate place that pin in different GCells
whatever the guides. Two changes to the ECO were tried on signoff-1's routed top and taken out again: connecting every
pin of an edited net again (the router still rerouted 17 nets) and a check that each pin lies inside one of its net's
guide boxes (it read 5,382 nets of a fresh global route as outside, so it is no test of what the estimate needs).

The check now lists such pins beside the global routes' figure, which no limit holds, and allows the partly annotated
driver of each such net there and only there; any other warning, and any difference in the drivers without
parasitics, still stops it. The routed-wire figure, the one held to the limit, does not use the global routes.
