Clean build signoff-4
=====================

``make signoff NUM_THREADS=12 ROUTE_THREADS=12 SIGNOFF_CORES=12`` started at 00:41 from a fresh clone of commit
3b702b6 with an empty build folder, and ended at 03:58 with ``14 passed, 5 failed``. Against signoff-3 (commit
f6a71bc, *Clean build signoff-3*) the flow of 3b702b6 adds:

- the ECO's clock leaf split at the gap between the sinks (c076752);
- BUFx2 as the delay buffer of clock balancing, BUFx4 ahead of a slice's clock pin (bd9eeb8, 5c84ae8): the top's 245
  BUFx4 delay buffers of signoff-3 drew 0.60 mW, and its 117 more than release 1.0 were most of its 0.19 mW rise;
- slice timing views with an ideal drive on the clock port at the transition of its driving cell (3b702b6), since
  with no transition the view read the top's hold into the slice 9.4 ps better than flat timing did.

At 02:23, while the top was in detailed route, commit 07ebd78 was pulled into the clone. It changes documents and
``runs/signoff.csv`` only, none of which a stage reads; the csv holds the slice's figures of this build from the
slice's own sign-off with ``--record`` (below), so that the make's sign-off runs compare against this build. CI ran
on the machine from 02:26 for 15 minutes at 8 threads.

Slice
-----

.. image:: anomaly_slice_signoff_4.png
   :width: 30%

The slice was built to GDS and its views by 01:33. Its sign-off with ``--record`` ran on the build folder from a
clone of 4c30602 (``-j 3``) and ended ``SIGNOFF PASS anomaly_slice: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``; the make's own run later passed as well (571 s).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Signoff-4
     - Signoff-3
     - Release 1.0 (signoff-2)
   * - setup WNS at SS (sign-off)
     - +33.6 ps
     - +16.2 ps
     - +37.3 ps
   * - hold WNS at FF (sign-off)
     - +10.0 ps
     - +10.0 ps
     - +11.3 ps
   * - clock skew (sign-off)
     - 45.6 ps
     - 44.7 ps
     - 41.0 ps
   * - power
     - 64.05 mW
     - 64.06 mW
     - 64.11 mW
   * - utilization (``make measures``)
     - 53.69%
     - 53.71%
     - 55.4%
   * - placed cells
     - 33,624
     - 33,637
     - 35,673
   * - hold cells (``make hold-census``)
     - 2,264, none shared
     - 2,280, none shared
     - 4,309, 1,335 shared
   * - scan links between clock leaves
     - 330
     - 330
     - 3,192
   * - SLVT share
     - 21.11%
     - 21.10%
     - 19.89%

Stage logs:

.. code-block:: text

   4_cts       1217 of 1672 new hold cells sized down at a margin of 14 ps, 129.3 of 170.6 um2 left
   5_1_groute  after repair: setup WNS 41.9 ps, TNS 0.0 ps at SS, hold WNS 7.8 ps, TNS 0.0 ps at FF
   5_3_eco     before the ECO: setup WNS 33.6 ps, TNS 0.0 ps at SS, hold WNS 8.5 ps, TNS 0.0 ps at FF
               hold: 10 cells new, resized or moved, 20 nets routed again
               ECO hold target of 10 ps met: hold WNS 10.0 ps at FF

The slice's views gave the clock port 28.1 ps rising at FF, 38.7 at TT and 58.8 at SS. The slice's correlation
checks passed: layer RC 98.3% of the worst 1,000 paths within 5% on the routed wires, and placement, the tree and
global route 35.7, 33.0 and 31.7 ps under the routed +33.6 ps.

Top
---

.. image:: anomaly_detector_signoff_4.png
   :width: 80%

The top's routed layout (cell and macro outlines with M2). It was placed by 01:37 and routed by 02:45 (detailed route 2,733 s). Its ECO (1,341 s):

.. code-block:: text

   before the ECO: setup WNS 48.8 ps, TNS 0.0 ps at SS, hold WNS 8.3 ps, TNS 0.0 ps at FF
   clock slew: clkbuf_leaf_44_core_clk_regs split, 4 of 19 sinks on clkbuf_leaf_44_core_clk_regs_split, 3 scan links across it
   clock slew: clkbuf_leaf_36_core_clk_regs split, 3 of 22 sinks on clkbuf_leaf_36_core_clk_regs_split, 6 scan links across it
   clock slew: clkbuf_leaf_37_core_clk_regs split, 9 of 24 sinks on clkbuf_leaf_37_core_clk_regs_split, 13 scan links across it
   setup: 36 cells new, resized or moved, 70 nets routed again
   after the setup round: setup WNS 51.7 ps, TNS 0.0 ps at SS, hold WNS -35.9 ps, TNS -311.0 ps at FF
   hold: 108 cells new, resized or moved, 212 nets routed again
   after the ECO: setup WNS 52.4 ps, TNS 0.0 ps at SS, hold WNS 6.0 ps, TNS 0.0 ps at FF
   ECO hold target of 10 ps missed: hold WNS 6.0 ps at FF

The top's sign-off (the make's run, 1,119 s) ended ``SIGNOFF FAIL anomaly_detector (not signed off): 29 passed;
failed: electrical; open: clocks; not applicable: frozen, antenna, faults``:

.. code-block:: text

   FAIL electrical  slew/func/SS: 2 pins over; worst clkbuf_leaf_37_core_clk_regs_split/A 0.3289 ns (at most 0.32),
                    clkbuf_leaf_36_core_clk_regs_split/A 0.3279 ns; the same at TT (0.3378 ns), FF (5 pins, 0.3559 ns)
                    and in scan_shift
   OPEN clocks      slew/func/TT: 60.871 ps (at most 60), u_dispatch.g_line[2].desc_q[38]_reg/CLK; 1 of 4146 pins over

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Signoff-4
     - Signoff-3
     - Release 1.0 (signoff-2)
   * - sign-off
     - ``SIGNOFF FAIL``, electrical and clock slew
     - ``SIGNOFF FAIL``, clock slew
     - ``SIGNOFF PASS``
   * - setup WNS at SS (sign-off)
     - +52.4 ps
     - +38.1 ps
     - +19.9 ps
   * - hold WNS at FF (sign-off)
     - +6.0 ps
     - +10.0 ps
     - +6.4 ps
   * - clock skew (sign-off)
     - 118.0 ps
     - 62.8 ps
     - 68.8 ps
   * - static IR drop
     - 1.58%
     - 1.58%
     - 1.58%
   * - power
     - 294.395 mW
     - 294.59 mW
     - 294.4 mW
   * - placed cells, own logic
     - 20,125
     - 19,644
     - 22,242
   * - hold cells (``make hold-census``)
     - 2,251, none shared
     - 1,691, none shared
     - 4,428, 1,877 shared
   * - scan links between clock leaves
     - 687
     - 665
     - not counted
   * - balancing delay buffers
     - 150 BUFx2 and 8 BUFx4, 0.28 mW
     - 245 BUFx4, 0.60 mW
     - 128 BUFx4
   * - SLVT share
     - 11.33%
     - 11.54%
     - 10.31%

Flat timing failed in every mode and corner: setup +36.8 ps at SS, hold -13.1 ps at SS (1 endpoint), -8.7 ps at FF
(4) and -2.0 ps at TT (1), all on paths from a slice's output register to a top register
(``u_slice1/u_control.host_done_reg`` to ``u_command.host_done_q[1]_reg`` at SS), and the core skew across the
hierarchy 184.9 ps (SS, late) against 100. The top's own flops spread 131.6 ps late at SS (69.7 ps in signoff-3),
with ``u_window.window[19]_reg`` latest at 788.6 ps. The top's layer RC check read 89.4% of its worst 1,000 paths within 5% on the routed
wires (under 95%; worst ``u_log.staging_record[36]_reg/D``, 1,062.0 ps extracted, -35.8%), and its stage margin
check found placement, the tree and global route 47.5, 67.3 and 39.9 ps under the routed +52.4 ps (the tree over
50). The scan
flush of all 21 chains on the routed levels, the four-state reset simulation, the measures and their self-test,
the latency check, the census (both levels within 2,500 hold cells, none shared) and every other self-test passed;
``flat-timing-self-test`` failed because its good input (this build) fails.

What the top's clock tree shows
-------------------------------

The reports were read on the routed top (``5_route.odb`` with the ECO's first extraction, and ``6_final.odb``):

- The tree's level-3 nets span far more than their leaves do. ``clknet_3_7_0_core_clk_regs`` is driven from x = 249
  um and feeds seven leaves and two SRAM leaves of the log at x = 178 to 208 um over 153 um of wire. Its loads saw
  333.5 ps of slew at SS on the tree stage's estimates and 182.3 ps routed; ``clknet_3_6_0`` and ``clknet_3_5_0``
  read 210 and 231 ps at the tree stage. Leaves 36 and 37 on it reached 70 and 109 ps at their flops at SS (66 and
  106 ps at TT) before the ECO; leaf 44 (19 sinks over x = 209 to 325 um, on ``clknet_3_4_0``) reached 114 ps.
- The ECO split those three leaves. Each copy stands at the centroid of its far sinks and takes its input from the
  leaf's own input net, so the copies of 36 and 37 at x = 152 and 154 um lengthened the already slow
  ``clknet_3_7_0`` and broke the 320 ps slew limit at their own inputs.
- The one clock pin over 60 ps at TT is driven by ``wire4352``, a BUFx6f_ASAP7_75t_SL that the tree builder's
  clock net repair placed beside ``clkbuf_leaf_56_core_clk_regs``, 80 um from the one flop that it drives. The ECO's
  clock slew step sizes only the listed clock buffers and passed it by.
- The log SRAMs' leaves hang on ``clknet_3_7_0`` too. At FF the leaf of ``u_log.g_macro[0]`` took 137.8 ps, so the
  SRAM's clock arrived 140 ps after that of the log's staging registers, and the worst hold path of the ECO (+6.0 ps
  at ``wd_in[41]``) carries four hold cells. The ECO's hold round had read +10.0 ps on its estimates for the 65 new
  cells' nets.
- At the slices' clock pins the top delivers 46.2 ps rising at SS, 31.8 at TT and 24.5 at FF, against the 58.8, 38.7
  and 28.1 ps that the slice's views take from the driving cell of the slice's constraints. The views therefore put
  the slices' registers later than flat timing finds them, by a few picoseconds, which adds to the flat hold misses
  from slice to top; the top's own late leaves are the larger part of them.

After the run, a ``make pictures`` without the build's thread counts began to rebuild the slice's floorplan and
placement in this build folder and was stopped before its clock tree; the routed databases, the sign-off reports and
the figures above were unchanged, and the pictures (``anomaly_slice_signoff_4.png``, ``anomaly_detector_signoff_4.png``)
were drawn from the routed databases by the commands of ``make pictures`` run on their own
(``flow/report/write_def.tcl`` and ``flow/report/layout_picture.py``).

A trial of ``configure_cts_characterization -max_slew 100e-12`` ahead of the tree builder, on this build's placed top
at 4 threads, gave the same clustering, the same registers' mean (692.3 ps) and the same 130 delay buffers in its
first balancing round, so it changes nothing here.

A second trial on the same placed top (4 threads, not in the repository's flow) split each clock net of the tree
whose loads saw more than 120 ps at SS on placement estimates, right after the tree builder: the loads beyond half the
net's reach from its driver (all of them, where all lie beyond) moved onto a new BUFx24 at their centroid, driven from
the same net. It split 9 nets. On the tree stage's estimates the worst slew at a leaf buffer's input fell from 342.9
to 96.9 ps, the SRAM clock pins' spread from 29.8 to 12.3 ps and the first balancing round's delay buffers from 130
to 65, while the registers still spread 159.6 ps (166.3) and register clock pins over 60 ps at SS went from 5 to 7.
The rule also split the net of the slices' clock pins, whose two far loads (the pins of ``u_slice1`` and
``u_slice3``) lie 196 um apart: the new buffer at their centroid drives each across 100 um, 195.7 ps at
``u_slice1/core_clk``. A third trial moved only tree buffers (block pins and flops stay), cut the far ones into groups at gaps of more
than 40 um, and gave each group its own buffer; it placed 8 buffers on the same nets, and was run on to global route
at 12 threads:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Global route, after repair (SS unless named)
     - Signoff-4
     - Third trial
   * - worst slew at a leaf buffer's input
     - 170.4 ps
     - 45.7 ps
   * - register clock pins over 60 ps, worst
     - 17, 100.2 ps
     - 17, 98.2 ps
   * - registers' spread
     - 96.7 ps
     - 112.4 ps
   * - SRAM clock pins' spread
     - 23.2 ps
     - 3.4 ps
   * - slice clock pins' spread (with insertion)
     - 25.0 ps
     - 4.8 ps
   * - setup WNS before and after repair
     - -9.7 and +47.5 ps
     - +25.0 and +38.2 ps
   * - hold WNS at FF after repair
     - +13.0 ps
     - +11.9 ps

It mends the upper nets, the SRAMs and the slice pins, but not the leaves: the 17 register clock pins over 60 ps at
SS sit behind leaves whose own load or spread is too large (leaf 44's 19 sinks over 116 um among them), and the
registers spread more. On the trial's global route five register leaves span more than 50 um, the tree builder's own
cluster diameter: leaves 44 (19 sinks over 123 um), 56 (27 over 100 um, with ``wire4352`` on it), 15 (23 over 81 um),
22 (11 over 65 um) and 40 (18 over 51 um).

A fourth trial added to the third a split of each register leaf whose sinks span more than 50 um, cut along the
longer side where the larger part is shortest, the copy at the far part's centroid on the leaf's input net (slice
pins excluded). It split the five leaves above. At global route the register clock pins over 60 ps fell from 17 to
9 at SS (16 to 9 at TT against signoff-4's global route), the registers spread 109.1 ps and the worst leaf input
read 74.3 ps (the copy of leaf 44); setup +37.2 and hold +11.9 ps after repair. The worst clock pin,
``u_window.window[19]_reg`` at 95.5 ps at TT, hangs on leaf 37, whose 24 sinks span 43 um: within the diameter, but
too many for one leaf at this wire RC.

A fifth trial bounded the tree builder's leaves as well (``-sink_clustering_size 12 -sink_clustering_max_diameter
30``, 131 clusters against 66), then split 12 upper nets and 9 leaves. At global route no register clock pin read more
than 60 ps at SS (worst 49.8 ps, at ``u_slice1/core_clk``) or at TT (43.6 ps); the worst leaf input read 78.6 ps, the
registers spread 110.7 ps, the SRAM clock pins 31.4 ps and the slice pins 18.0 ps, with setup +37.3 and hold +12.1 ps
after repair. Commit 90332c6 puts the fifth trial into the top's flow (``flow/cts/tree_repair.tcl`` and the top's
clock tree settings); a run of its clock tree stage on the same placed top at 12 threads gave the trial's log line for line where
compared: 12 buffers on slow nets, 9 leaves split, the registers' mean of 688.8 ps and spread of 171.4 ps at the
tree stage, and 794 new hold cells there (1,398 in signoff-4). The same stage at commit abfcc52, where the three copies of the
tree repair and the ECO's leaf split share one procedure, gave those figures again. It
has not been built past global route, and the registers' spread at global route stays above signoff-4's 96.7 ps. The leaves are the next cause to read; none of the trials is in the flow.

Slice utilization at one point
------------------------------

``make measures`` holds the slice's routed utilization within one point of 54%. Both levels of this build were rebuilt
from a fresh clone of 3b702b6 into an empty build folder (``make gds-slice``, ``abstract-slice`` and ``gds-top``, each
with ``NUM_THREADS=12 ROUTE_THREADS=12``, 13:17 to 16:49) and came out as recorded above: 33,624 standard cells and
SLVT 21.11% in the slice, 20,125 and 11.33% at the top. ``make measures`` on that build folder passed at both levels:

.. code-block:: text

   utilization 53.69% of the core (16128.9 um2): standard cells 28.95%, taps 0.36%, macros 24.38%; fill and decap cells (41.23%) left out
   check_measures anomaly_slice: PASS
   channel u_slice0 to u_slice1: 11.988 um
   check_measures anomaly_detector: PASS

Its self-test removes standard cells until the slice reads 52.90%, 1.1 points under 54%:

.. code-block:: text

   self-test sparse: caught
     slice utilization 52.90% is not within 1 point of 54%
   check_measures self-test anomaly_slice: PASS, every change caught and the database passes

``make measures-self-test`` on the same build passed at both levels (the top's five changes caught as well).

The measures check of this build's commit allowed two points either way and passed any slice from 52.0% to 56.0%,
release 1.0's 55.4% among them.

Not done in this run
--------------------

- Release 1.1 is not recorded: the top fails sign-off, flat timing fails, and the top's correlation checks fail.
  ``make handoff`` and ``signoff run --release`` were not run on this build.
- None of the causes above is fixed in a build. Commit 428c396 makes the ECO repeat its hold round on each new
  extraction while its target is missed; it ran in no stage. The split, the level-3 nets, the repair buffer on a
  clock net and the views' clock transition are open.
- Signal integrity, electromigration and characterized SRAM power, which no step of the flow analyses (see *Anomaly
  detector integration notes*, section Not analysed).
