Hold cell recovery trials
=========================

Release 1.0 (signoff-2) routed the slice with 4,309 hold cells, all ``HB4xp67``, and its census (*Hold cell census of
release 1.0*) put 3,352 of them on scan links: the chains were stitched by location before the clock tree existed,
so 3,192 of the 4,490 links joined two clock leaves, and every repair placed the largest cell. The trials below were
run on the slice from the placed database of the flow at that time, each through the clock tree and global route,
and the first to the routed database. They are judged on ``make hold-census`` at each stage. They ran in build
folders of their own and are not clean builds.

Trials
------

The first trial ordered the chains again on the built tree, leaf by leaf (``flow/cts/scan_order.tcl``), gave each
short scan input delay cells of its own sized by need, let the resizer repair the rest and then sized every new cell
down. Both stages used one hold margin each, 14 ps at the tree and 15 ps at global route, the fit's 95% figures
(*Hold margin fit*). The chains crossed a leaf 330 times instead of 3,192, and only 71 links on one leaf kept a cell
in the third trial. The cells fell to 2,585 after the tree and 3,166 at global route. The routed database kept 3,166
(setup +20.8 ps, hold +10.2 ps at the ECO's own extraction, the ECO changed nothing), and the census of it read the
scan links that carry cells as follows.

.. code-block:: text

   hold_census: anomaly_slice 6_final: 3166 hold cells: scan SI only 1128, scan SI and functional 0,
     functional logic 1671, flop D 179, SRAM inputs 188
   hold_census: anomaly_slice scan SI (scan_shift) 1095 repaired: median 27.4, minimum 15.0 ps;
     without the cells under 0 83, 0 to 10 127, 10 to 15 864, 15 or more 21

So 864 of the 1,095 repaired links would have met the ECO's 10 ps without their cells once routed. 734 of the scan
cells came from the tree stage, whose placement estimate reads hold a few ps low (at 14 ps, 590 of its 721 short
inputs needed under 5 ps), and 295 more from global route's 15 ps.

The second trial gave scan inputs the fit's own figure at global route (13 ps, against 15 ps for the functional
endpoints) and hid them from the resizer with ``set_disable_timing`` while it worked to the higher margin. Global
route then placed only 39 scan cells, but the resizer still counted the hidden inputs and moved 28 of them behind
its cells beside functional loads (3,139 cells in all). A disabled pin keeps its timing checks.

The third trial repairs no scan input at the tree, since a shift link has no setup path that a hold cell could harm
and global route judges it on a closer estimate. The scan inputs are hidden from the resizer by a hold false path
that lives only in the session and is taken out again (``unset_path_exceptions``), and an input that the resizer
still moved is taken back ahead of its chain. Global route found 281 scan inputs under its 13 ps and placed 283
cells.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 12 12 12

   * - Stage, run
     - Hold cells
     - Scan SI only
     - Scan SI and functional
     - Functional logic
     - Flop D
     - SRAM inputs
   * - tree, release 1.0 (signoff-2)
     - 3,976
     - 1,841
     - 1,282
     - 539
     - 166
     - 148
   * - routed, release 1.0 (signoff-2)
     - 4,309
     - 2,017
     - 1,335
     - 643
     - 166
     - 148
   * - tree, first trial
     - 2,585
     - 805
     - 0
     - 1,414
     - 178
     - 188
   * - global route, first trial
     - 3,166
     - 1,128
     - 0
     - 1,671
     - 179
     - 188
   * - global route, second trial
     - 3,139
     - 1,101
     - 28
     - 1,643
     - 179
     - 188
   * - global route, third trial
     - 2,263
     - 283
     - 0
     - 1,627
     - 178
     - 175

The functional classes grew from release 1.0's 957 to about 2,000 cells, since the 1,335 cells that had served a scan
input and functional loads on one net are now split: the functional loads get cells of their own where they need
them. The third trial is the flow of the clean build signoff-3.

What went wrong on the way
--------------------------

- The first global route stopped with ``[ERROR EST-0104] inconsistent parasitics state``: the scan cells are placed
  by database edits in an incremental route session of their own, and the nets that they change stay marked until a
  placement estimate clears them, after which the global-route estimate is taken again.
- A trial of the ECO on signoff-2's routed top stopped with the same error after its clock buffer splits, so the ECO
  estimates again after its own database edits.
- A stage script edited while a run was reading it broke that run (``STA-0341 incomplete command at end of file``),
  since OpenROAD reads its script command by command.

Not covered
-----------

The trials ran on the slice alone. The top ran the second trial's tree and global route stages with release 1.0's
slice views (2,140 new cells at the tree, 149 more at global route) and was stopped in detailed routing. The ECO's two rounds were run once on signoff-2's routed top (``5_route.odb``), at 4 threads beside other runs,
in 58 minutes. The first round split two clock leaves along their scan runs (``10 of 25 sinks in 7 scan runs``),
changed 19 cells and routed 40 nets again; the second placed 3 cells on scan inputs and routed 6 nets again, both
with no routing violation and no wire-load estimate (EST-0027).

.. list-table::
   :header-rows: 1
   :widths: 30 14 14

   * - signoff-2's top, ECO extraction
     - Setup WNS
     - Hold WNS
   * - before the ECO
     - +14.8 ps
     - +11.2 ps
   * - release 1.0's ECO (hold, then setup)
     - +19.9 ps
     - +6.4 ps
   * - after the setup round
     - +16.4 ps
     - +7.7 ps
   * - after the hold round
     - +16.4 ps
     - +10.8 ps

The setup round took 3.5 ps of hold, as release 1.0's setup sizing had taken 4.8 ps, and the hold round then
brought it back over the 10 ps target.

In the clean build signoff-4 (*Clean build signoff-4*) the top's ECO started at +8.3 ps of hold, split three clock
leaves in its setup round and left -35.9 ps (TNS -311.0 ps), most of it at the log SRAMs' data inputs, whose clock
leaf hangs on a slow net of the tree and arrives 140 ps after the staging registers at FF. The hold round inserted 65
cells and read +10.0 ps on its estimates for their nets; the extraction of the routed result read +6.0 ps at
``u_log.g_macro[0].u_log.u_macro/wd_in[41]``, where the cell at the SRAM pin drives 5.4 fF. The ECO of commit 428c396
repeats the hold round on each new extraction, up to three rounds, while the target is missed; no stage has run it.
