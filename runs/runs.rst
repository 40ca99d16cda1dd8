Runs
====

Every run was made on this machine with the project's own flow at 8 threads unless its row says otherwise. Timing is
at the SS corner with 5% derates and 10% on the typical-only SRAM views, so every figure that involves a macro path is
an estimate. WNS is before the stage margin unless the column says otherwise. Placement figures come from placement
parasitics with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1
     - 4e58cc2
     - slice
     - synthesis, ``COALESCE_DEPTH`` 16
     - +171 (func)
     - 0
     - not timed
     - not routed
     - not run
     - 6,348
     - :doc:`trial_synthesis`
   * - synth-2
     - deb2953
     - slice
     - synthesis, ``COALESCE_DEPTH`` 8
     - +216 (func)
     - 0
     - -9.9 (ideal clocks)
     - not routed
     - not run
     - 5,408
     - :doc:`trial_synthesis`
   * - place-1
     - 688f592
     - slice
     - detailed placement
     - +73.1 (func), +8.7 (flow mode), -41.3 after the 50 ps margin
     - 0
     - not timed
     - 0 (global route, 17.0% usage)
     - not run
     - 8,333 placed, 52% utilization
     - :doc:`trial_placement`
   * - place-1
     - 688f592
     - top
     - detailed placement
     - +26.0 (func and flow mode), -24.0 after the 50 ps margin
     - 0
     - not timed
     - 0 (global route, 8.0% usage)
     - not run
     - 69,614 placed with the slices, 76% utilization
     - :doc:`trial_placement`
   * - place-2
     - 2d09021
     - slice
     - detailed placement
     - +64.3 (func), +29.0 (flow mode), -21.0 after the 50 ps margin
     - 0
     - not timed
     - 0 (global route, 16.9% usage)
     - not run
     - 8,319 placed, 52% utilization
     - :doc:`trial_placement`
   * - place-2
     - 2d09021
     - top
     - detailed placement
     - +18.5 (func), -111.1 (flow mode, ``scan_en`` tree), -31.5 func after the 50 ps margin
     - 0 (func)
     - not timed
     - 0 (global route, 8.3% usage)
     - not run
     - 69,487 placed with the slices, 77% utilization
     - :doc:`trial_placement`
   * - place-3
     - a500428
     - both
     - detailed placement, then the scan shift simulation
     - the same as place-2 (slice +29.0, top -111.1 in the flow mode)
     - 0 (func)
     - not timed
     - 0
     - not run
     - the same as place-2, less 7 tie-off cells a level
     - :doc:`scan_flush`
   * - route-1
     - f3faf1f
     - slice
     - detailed route, stopped at filler placement
     - +0.2 at global route (SS)
     - 0
     - +9.1 at global route (FF)
     - 0
     - 2 router markers (M4 spacing at the baseline macro stacks)
     - 3,486 hold cells added
     - :doc:`first_route`
   * - route-2
     - a0ca355
     - slice
     - GDS, then the first whole sign-off run
     - +27.1 routed and extracted; +1.4 at global route; -0.7 after the 40 ps clock tree margin
     - 0
     - -8.2 (one SRAM input, FF)
     - 0
     - 0 router markers; sign-off DRC and LVS pass
     - 3,760 hold cells, 55% utilization
     - :doc:`route_2`
   * - eco-1
     - f5df9cb
     - slice
     - ECO on route-2: scan_out buffers, four clock leaves split, 37 hold buffers, every net routed again
     - +22.2 routed and extracted
     - 0
     - +9.9
     - 0
     - 0 router markers
     - 45 cells added
     - :doc:`route_2`
   * - top-1
     - f841dd5
     - top
     - GDS before the ECO, then a whole trial sign-off run
     - -14.3 routed and extracted; -0.7 at global route; -2.7 after the 40 ps clock tree margin
     - -88.5
     - +5.4
     - 0
     - 0 router markers; sign-off DRC and LVS pass
     - 78% of the core with the slices
     - :doc:`top_route_1`
   * - top-1 ECO
     - f841dd5
     - top
     - ECO (slew, scan_out buffers, two clock leaves, 13 hold buffers, setup), every net routed again, GDS, whole
       sign-off run
     - -74.5 routed and extracted
     - -868
     - +3.1
     - 0
     - 0 router markers; sign-off DRC and LVS pass
     - 43 cells added
     - :doc:`top_route_1`

   * - route-3
     - 0ee12c8
     - slice
     - GDS with the fitted layer RC and margins of 90, 60 and 55 ps, ECO (six clock leaves split, 22 hold buffers,
       every net routed again), whole sign-off run
     - +37.9 routed and extracted; +53.3 at global route, -1.7 after its margin
     - 0
     - +3.1
     - 0
     - 0 router markers; sign-off DRC and LVS pass
     - 4,146 hold cells, 55.3% utilization
     - :doc:`route_3`
   * - top-2
     - 8db43e5
     - top
     - GDS with the fitted layer RC and the new power grid, ECO (one clock leaf split, 8 slew buffers, 5 hold buffers,
       every net routed again), whole sign-off run
     - +39.1 routed and extracted; +35.3 before the ECO; +56.0 at global route, +1.0 after its margin
     - 0
     - +4.3
     - 0
     - 0 router markers; sign-off DRC and LVS pass
     - 78.4% of the core with the slices
     - :doc:`top_route_2`
   * - signoff-1
     - 72abaa1
     - slice
     - clean ``make signoff`` from synthesis: clock groups balanced after the tree and on global-route parasitics,
       setup repair at placement, incremental ECO (nothing to change), whole sign-off run
     - +43.3 routed and extracted; +61.3 at global route, +6.3 after its margin
     - 0
     - +10.7
     - 0
     - 0 router markers; sign-off DRC and LVS pass
     - 55.3% utilization
     - :doc:`signoff_1`
   * - signoff-1
     - 72abaa1
     - top
     - the same build, the slice of signoff-1; incremental ECO (11 cells, 22 nets), sign-off run
     - +60.9 routed and extracted (+57.6 in sign-off); +60.3 at global route, +5.3 after its margin
     - 0
     - +10.2
     - 0
     - 0 router markers; sign-off DRC and LVS pass
     - 78.4% of the core with the slices
     - :doc:`signoff_1`
   * - signoff-2 first try
     - 474c9dc
     - slice
     - clean ``make signoff`` at 8 threads with the layer RC fitted by relative error and the slice's margins of
       90, 60 and 55 ps; stopped once the slice was routed
     - +52.2 routed and extracted; +55.3 at global route, +0.3 after its margin
     - 0
     - +11.5
     - 0
     - 0 router markers; not signed off
     - not measured
     - :doc:`signoff_2`
   * - signoff-2
     - 84f6603
     - slice
     - clean ``make signoff`` at 14 threads with margins of 75, 45 and 40 ps; ECO found nothing to change; release
       1.0
     - +37.3 routed and extracted (+37.3 in sign-off); +40.8 at global route, +0.8 after its margin
     - 0
     - +11.3
     - 0
     - 0 router markers; sign-off DRC and LVS pass
     - 55.4% utilization
     - :doc:`signoff_2`
   * - signoff-2
     - 84f6603
     - top
     - the same build, the slice of signoff-2, margins of 65, 35 and 35 ps; incremental ECO (28 cells, 54 nets);
       release 1.0
     - +19.9 routed and extracted (+19.9 in sign-off); +36.0 at global route, +1.0 after its margin
     - 0
     - +6.4
     - 0
     - 0 router markers; sign-off DRC and LVS pass
     - 78.4% of the core with the slices
     - :doc:`signoff_2`
   * - hold-1
     - ahead of f6a71bc
     - slice
     - scan chains ordered on the tree, scan cells of their own sized by need, one hold margin a stage (14 and
       15 ps), in a build folder of its own
     - +20.8 routed and extracted; +40.7 at global route
     - 0
     - +10.2
     - 0
     - not signed off (sign-off ran, only its record check failed)
     - 3,166 hold cells
     - :doc:`hold_recovery`
   * - hold-2
     - ahead of f6a71bc
     - slice
     - scan inputs at 13 ps at global route, hidden from the resizer by ``set_disable_timing``; to global route
     - +41.1 at global route
     - 0
     - +14.0
     - 0
     - not routed
     - 3,139 hold cells, 28 shared by scan and functional loads
     - :doc:`hold_recovery`
   * - hold-3
     - f6a71bc
     - slice
     - no scan repair at the tree, scan inputs hidden by a session false path, taken back from the resizer's cells;
       to global route
     - +41.1 at global route
     - 0
     - +7.2
     - 0
     - not routed
     - 2,263 hold cells, none shared
     - :doc:`hold_recovery`
   * - eco-2
     - ahead of e44221a
     - top
     - the two-round ECO on signoff-2's routed top, 4 threads
     - +16.4 routed and extracted (+14.8 before)
     - 0
     - +10.8 (+11.2 before, +7.7 after the setup round)
     - 0
     - 0 violations after both incremental routes
     - 19 cells and 40 nets, then 3 cells and 6 nets
     - :doc:`hold_recovery`
   * - signoff-3
     - f6a71bc
     - slice
     - clean ``make signoff`` at 12 threads; ECO added 17 hold cells; sign-off at e44221a on its build with
       ``--record``
     - +16.2 routed and extracted (+16.2 in sign-off); +41.1 at global route, +1.1 after its margin
     - 0
     - +10.0
     - 0
     - 0 router markers; sign-off DRC and LVS pass
     - 53.7% utilization, 2,280 hold cells
     - :doc:`signoff_3`
   * - signoff-3
     - f6a71bc
     - top
     - the same build; the ECO split one leaf, then 23 cells and 50 nets, 8 hold cells and 16 nets; sign-off at
       e44221a
     - +38.1 routed and extracted (+38.1 in sign-off); +66.5 at global route, +31.5 after its margin
     - 0
     - +10.0
     - 0
     - 0 router markers; sign-off fails on clock slew at TT (3 pins, 88.8 ps)
     - 1,691 hold cells
     - :doc:`signoff_3`
   * - signoff-4
     - 3b702b6
     - slice
     - clean ``make signoff`` at 12 threads; ECO added 10 hold cells; sign-off with ``--record`` on its build
     - +33.6 routed and extracted (+33.6 in sign-off); +41.9 at global route, +1.9 after its margin
     - 0
     - +10.0
     - 0
     - 0 router markers; sign-off DRC and LVS pass
     - 53.69% utilization, 2,264 hold cells
     - :doc:`signoff_4`
   * - signoff-4
     - 3b702b6
     - top
     - the same build; the ECO split three leaves, then 36 cells and 70 nets, 108 hold cells and 212 nets
     - +52.4 routed and extracted (+52.4 in sign-off); +47.5 at global route, +12.5 after its margin
     - 0
     - +6.0 (ECO target of 10 missed)
     - 0
     - 0 router markers; sign-off fails on slew at two split leaves' inputs (329 ps against 320) and is open on clock
       slew at TT (1 pin, 60.9 ps); flat timing fails (hold -13.1 ps, skew 184.9 ps)
     - 2,251 hold cells, 294.395 mW
     - :doc:`signoff_4`
   * - signoff-5
     - f32b60b
     - slice
     - clean ``make signoff`` at the default threads (4, routing 8); ECO added 10 hold cells; sign-off on its build
     - +33.6 routed and extracted (+33.6 in sign-off); +41.9 at global route, +1.9 after its margin
     - 0
     - +10.0
     - 0
     - 0 router markers; sign-off DRC and LVS pass
     - 53.69% utilization, 2,264 hold cells
     - :doc:`signoff_5`
   * - signoff-5
     - f32b60b
     - top
     - the same build; the tree stage moved 1 register off a repair buffer; the ECO split no leaf, added 27 buffers,
       3 scan input delay cells and 2 hold cells, and routed again 14 nets left without a wire
     - +27.6 routed and extracted (+27.6 in sign-off); +37.4 at global route, +2.4 after its margin
     - 0
     - +10.3
     - 0
     - 0 router markers; sign-off passes; flat timing fails on core skew (136.6 ps), layer RC correlation 89.4%
     - 1,599 hold cells, 295.27 mW
     - :doc:`signoff_5`

Trials on the databases of route-3 and top-2 ahead of signoff-1, in scratch folders: the clock sink balancing
(:doc:`clock_balance`), the incremental ECO route (:doc:`eco_incremental`) and the top's placement endpoints against
their routed slack (:doc:`top_placement_margin`). The layer RC of both levels was fitted again on signoff-1's
routed databases ahead of signoff-2 (:doc:`rc_refit`).

RTL freeze
----------

RTL freeze is declared at the RTL of commit 2d09021, after runs route-3 and top-2. Both levels were built from it and
end ``SIGNOFF PASS`` on their whole sign-off runs, and neither run calls for an RTL change: the core clock skew across
the hierarchy (106.9 ps against 100) lies in the top's clock tree, and the top's placement stage margin (108.4 ps
pessimistic) in the shared margins. From here an RTL change needs a reason from a report, a review or a failing test.
The outlines at the freeze are these:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
   * - anomaly_detector
     - 384.912 x 240.570
     - 380.592 x 236.250, from (2.160, 2.160)
   * - anomaly_slice
     - 86.076 x 188.190
     - 86.076 x 187.380, from (0.000, 0.540)
