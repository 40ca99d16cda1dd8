Anomaly detector design review
==============================

The plan was reviewed against the requirements by working concrete cases through it and recomputing its budgets. Each
row is a fault shown with a failing case, and the fix that the specification now carries. A bench run ``+test=NAME``
is a run of the top-level testbench from the top's design description.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 13

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - During a core reset with no host traffic, the clock gate of the key valid bits stays closed, so the valid bits
       keep their power-up values and an early descriptor can hit a random slot.
     - serious
     - Every clock gate whose flops have a reset value has the synchronized reset in its enable.
     - four-state reset simulation, bench runs ``+test=reset_traffic`` and ``+test=reset_min``
     - bench runs pass on the RTL at commit 688f592; the four-state simulation (``make reset-x``) passes at commit 30e9d21
   * - R2
     - With a toggle handshake at rest, a reset of one domain alone makes the two sides disagree, and the last key
       write or log pop is done again.
     - serious
     - A four-phase handshake that either reset returns to idle, each domain's reset state synchronized into the other,
       and a core side that acts only on a request it has seen low since its own reset.
     - bench runs ``+test=reset_handshake`` (two phases of the fabric clock) and ``+test=reset_min``,
       ``protocol/host_handshake.m``
     - bench runs pass on the RTL at commit 688f592, model check passes
   * - R3
     - Displaced updates fill the coalescing buffer during a sweep. A flood on an unbuffered entry then takes every
       slot, and the sweep halts for as long as the flood lasts.
     - serious
     - With the buffer full and no join, the oldest entry drains in that slot, the update takes its place and the
       sample waits one cycle, so the flood then joins its own entry.
     - bench run ``+test=flood``, ``protocol/counter_store.m``
     - bench run passes on the RTL at commit 688f592, model check passes
   * - R4
     - A flood reads one set every cycle, so a key write to that set either waits for ever, and its AHB transfer never
       completes, or reads and writes one address in one cycle.
     - serious
     - The write goes at once with a write mask, and a lookup of the same set takes the written half from the write data
       and the other half from a holding register of the previous read of that set.
     - bench run ``+test=keywrite``
     - bench run passes on the RTL at commit 688f592
   * - R5
     - With one fixed hash onto 128 sets of 4 ways, only about 412 of 512 keys fit.
     - serious
     - Hash and displace with 256 host-written 7-bit displacements, and a placement rule for the host in the interface
       document.
     - bench run ``+test=placement`` (512 random prefixes)
     - bench run passes on the RTL at commit 688f592
   * - R6
     - All four slices flag entries in the same cycle, and again every second cycle, which is up to four records a cycle
       against one log write.
     - serious
     - Records have valid and ready. Each slice queues up to five records behind its output register and grants a
       sample only when a place is free for its record, so its sweep stalls instead of losing a record. A host pop
       takes the log port before a record write.
     - bench run ``+test=log``
     - bench run passes on the RTL at commit 688f592
   * - R7
     - Under a flood on one entry during a sweep, an update joins the entry in the cycle in which it drains, and one
       update is lost or counted twice.
     - serious
     - An update that joins an entry drained or sampled in the same cycle is added to that op's amount.
     - bench run ``+test=flood`` with exact totals, ``protocol/counter_store.m``
     - bench run passes on the RTL at commit 688f592, model check passes
   * - R8
     - A new entry starts with a mean and variance of 0, so with k2 = 9, a shift of 4 and 1,000 packets a window it
       flags in its first two windows and marks every descriptor for 2 ms.
     - serious
     - A learning count of windows after initialization in which an entry folds but cannot flag, and a host-set floor
       under the variance.
     - bench run ``+test=slots`` (new keys under steady traffic)
     - bench run passes on the RTL at commit 688f592
   * - R9
     - With one source point per bump at a 50 um pitch, 1.6 W/mm\ :sup:`2` already gives about 2.7% of drop. The 36
       SRAMs alone draw 108 mW, about 2 W/mm\ :sup:`2` over the slice row, so no share of the 3% is left for the
       slices.
     - serious
     - The limit is split into 0.5% for a slice and 2.5% for the top, each bump is given as several source points on
       the M9 straps under its pad, and the run-time kit gives M8 and M9 their resistance.
     - ``signoff`` ir check at both levels
     - in the clean build signoff-2 the slice drops 0.38% and the top 1.58%, and both sign-off ir checks pass; the
       top's grid had dropped 9.7% on run top-1, when it reached the spine through the M7 straps alone
   * - R10
     - A port split of 0.55 ns outside and 0.42 ns inside uses the whole period after uncertainty, so OCV and the offset
       between the levels give about -80 ps of flat slack while both levels pass. A driving cell on the clock in the
       slice views also hides about 23 ps of hold.
     - serious
     - 0.50 ns outside and 0.40 ns inside, a slice insertion delay target for the top's tree, and slice views written
       with an ideal drive on the clock at its driving cell's transition.
     - flat timing script in every mode and corner
     - flat timing of signoff-2 (``make flat-timing``): setup +19.7 ps and hold +6.4 ps in every mode and corner,
       so the split holds, and the core skew across both levels is 82.0 ps against 100 (106.9 ps on run top-2, before
       the tree's balancing); flat timing of signoff-4 fails (hold -13.1 ps from slice to top registers, core skew
       184.9 ps), where the top's own flops spread 131.6 ps under a tree with slow level-3 nets, and the slice views'
       clock transition (58.8 ps at SS) lies above the 46.2 ps that the top delivers; flat timing of signoff-5 passes
       setup (+27.6 ps) and hold (+9.8 ps at FF) in every mode and corner and fails on the core skew (136.6 ps), the
       top's flops arriving 652.0 to 728.8 ps late at SS against the slices' 592.2 to 675.7 ps (open)
   * - R11
     - With no sweep, every update of a flood takes the slot, so the write of one op and the read of a later op meet at
       one counter address in one cycle.
     - serious
     - An op whose entry is in flight keeps ``ren_in`` low and takes its value from forwarding.
     - RTL assertion in ``counter_store`` on the counter macro ports, checked in every bench run
     - holds in every bench run on the RTL at commit 688f592
   * - R12
     - With 8 fraction bits in the mean and a shift of 10, a steady 3 packets a window never moves the mean.
     - minor
     - The shift runs from 1 to 10 and the mean keeps 24 fraction bits, while the squarer takes the deviation rounded to
       8 fraction bits.
     - bench run ``+test=shift10`` against the reference model
     - bench run passes on the RTL at commit 688f592
   * - R13
     - The cell and area estimates leave out the hold buffers at the SRAM inputs (55 ps of hold with the derate), about
       3,100 a slice, and the scan shift hold buffers.
     - minor
     - The slice core allows for them, the HB cells are hold-fix cells, and the SRAM clock pins hang on the register
       tree.
     - utilization of the routed slice, cell count of the trial synthesis
     - the routed slice of signoff-2 holds 4,309 hold cells and fills 55.4% of its core with cells, taps and macros,
       against the 54% it was sized for, and signs off; the census of that build (*Hold cell census of release 1.0*)
       puts 148 of them at SRAM inputs and 3,352 on scan links, so the shift path, not the macros, drove the count
   * - R14
     - Macro stacks of 151 um leave a south band of about 15 um in a slice, against about 23 um that the buffer and the
       alarm flops need.
     - minor
     - The coalescing buffer sits in the column between the counter macros, only the port registers and the alarm flops
       sit on the south edge, and the slice is at least as tall as its macro stacks over a south band of 24.8 um.
     - congestion of the placed slice, ``scripts/check_floorplan.py`` in CI
     - at commit 688f592 the placed slice has no global route overflow and the check passes
   * - R15
     - Replacing one key in a full table moves other prefixes of its group, and validating each moved key clears its
       counters, baselines and alarm bits, so unrelated prefixes lose their marks.
     - serious
     - The host reads a moved entry's baseline words and alarm bits and writes them to the new slot, and write and keep
       initializes the new slot without clearing its baselines (``ENTRY_CMD`` and ``KEY_CMD`` op 1).
     - bench run ``+test=slots``
     - bench run passes on the RTL at commit 688f592
   * - R16
     - A key written over a valid slot inherits the old prefix's alarm bits and baselines.
     - serious
     - The slot's valid bit is cleared one cycle after the key write, and a lookup in the write's own cycle masks the
       written way. The initialization starts one cycle after the last descriptor that could hit the old key has
       reached the slice pins, and the bit is set when it is done.
     - bench runs ``+test=slots`` and ``+test=keywrite``
     - bench runs pass on the RTL at commit 688f592
   * - R17
     - The key write bypass returns a stale key for the other half of the word when a key write has come after the
       held read.
     - serious
     - Every key write marks the holding register invalid, and a colliding write then waits one cycle.
     - bench run ``+test=keywrite``
     - bench run passes on the RTL at commit 688f592

   * - R18
     - A functional load on a hold cell that a scan link needs has hold slack under the repair margin, so the repair
       moves it behind that cell, and the cell then serves a functional path that passes sign-off without it.
     - minor
     - Scan inputs get delay cells of their own, on their own branch, and the margins are fitted to the routed result.
     - ``make hold-census`` (no cell drives both a scan input and functional logic), *Hold margin fit*
     - the census of signoff-3's routed slice finds no cell shared by a scan input and functional logic (1,335 in
       release 1.0) and passes
   * - R19
     - An ECO split of a clock leaf at the median of its sinks puts two chain neighbours on the two halves, and the
       shift link between them loses hold to the skew of the halves.
     - minor
     - The split cuts at the gap between its sinks, the hold round repairs the links across the cut, and the link
       census is taken on the final database (keeping each run whole, as first built, left one buffer driving flops
       170 um apart in signoff-3).
     - ``make hold-census`` at ``6_final``
     - signoff-3's slice ECO split no leaf, and its link census at ``6_final`` counts 330 links between leaves; the
       split was run on signoff-2's routed top (run eco-2), where it kept seven and five scan runs whole. In
       signoff-4 the top's ECO split three leaves across 3, 6 and 13 scan links, which its hold round repaired (the
       routed top's worst scan input, ``u_dispatch.desc_length[3]_reg/SI``, reads +10.4 ps at FF); two of the copies broke the slew limit at their inputs.
       In signoff-5 the top's ECO split no leaf, and sign-off passes its clock and electrical slew
   * - R20
     - The ECO sizes cells for setup after its hold repair, and a faster launching flop shortens its scan link, so
       the routed database ends under the ECO's own hold target (+6.4 ps against 10 at the top in signoff-2).
     - minor
     - Hold is the ECO's last edit, on an extraction of the setup round's routes, and the stage reads its own result
       against the target.
     - the ECO stage's extraction of its result
     - the slice's ECO in signoff-3 took hold from +5.5 to +10.0 ps and met its target; on signoff-2's top (run
       eco-2) the setup round left +7.7 ps and the hold round +10.8 ps, against +6.4 ps in release 1.0. In
       signoff-4 the slice met it (+8.5 to +10.0 ps) and the top missed it: +8.3 before, -35.9 ps after the setup
       round's splits, +6.0 ps after the hold round, which had read +10.0 ps on its estimates. In signoff-5 both
       met it: the top's setup round left +5.6 ps and its one hold round +10.3 ps, on the stage's extraction of its
       result
   * - R21
     - A new hold allowance in the floorplan settings would size the core again and move the frozen outline.
     - minor
     - ``HOLD_BUFFERS`` and ``HOLD_BUFFER_CELL`` stay as frozen, and the census reports them beside the cells placed.
     - sign-off's die area goal at both levels
     - the slice's outline stays 86.076 x 188.19 um in signoff-3 and its sign-off die area goal passes
   * - R22
     - A chain order that unbalances the chains of a clock, or ends one on a synchronizer's first stage, passes every
       check of the routed database.
     - minor
     - The scan flush's chain trace and the placement check hold both rules, and each fails on such a chain in its
       self-test.
     - ``make scan-flush SCAN_FLUSH_STAGE=6_final`` and ``make scan-flush-self-test``, ``check_floorplan.py
       --self-test``
     - the scan flush's self-test caught both on copies of signoff-2's databases with their chains rebalanced by
       script; the placement check's self-test caught the unbalanced chain in CI at e44221a, and its synchronizer case
       can run only at the top, since a slice has no synchronizer

R9, R10 and R13 rest on the clean build signoff-2 of *Runs*, R18 to R22 on signoff-3 and the trials of *Hold cell
recovery trials*, with signoff-4's and signoff-5's results added to R10, R19 and R20, and R1 to R8, R11, R12 and R14 to R17 on the runs at commit 688f592 below. The sign-off command's bench check ran the twelve bench runs of
the top's design description on the RTL (Verilator), and all passed. Both protocol models (``make model``) ended with
no error, the handshake model after 15,048 states and the counter store model after 1,121,876. The floorplan check
passed on the globally placed slice, and the global route of the placed slice reported no overflow (28.5% of M2 and
37.1% of M3 in use). The four-state reset simulation ran at commit 30e9d21 with every control output of the top and
of the four slices known after both resets at 20 ns. The flat timing script, the routed slice and the sign-off checks
of the power grid were not run at that commit.

Second reading
--------------

Three decisions taken after the review were read a second time, with no new fault found.

The record queue (``sweep_record``) keeps a count of places reserved for granted samples, which rises at each grant
and falls at each decision, and a count of records held in the output register and the five-entry queue. A grant is
requested only when the two counts with the sample being granted leave a place free, a decision that pushes a record
moves one place from the first count to the second, and only one request is outstanding between grants, so no more
than six places are ever in use and the queue assertion cannot fire. The reserved count's term in ``record_active``
is implied by ``fold_active``, since a sample is in the op register or the fold from its grant to its decision; it
costs a few gates and changes no behaviour.

``COALESCE_DEPTH`` 8 is the smallest accepted depth, and the synthesized slice is still 1.25 times its cell estimate,
so no accepted depth reaches the estimate and the choice stands. The slice outline was recomputed from the routed
build's synthesized area (section Floorplan of the specification), which corrected the outline figures there to the
built 86.076 by 188.19 um slice and 384.9 by 240.6 um top; the method and the 54% utilization target are unchanged.
