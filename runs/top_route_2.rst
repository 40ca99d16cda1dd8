Second route of the top
=======================

Run top-2 took the top from synthesis to GDS in the main build at commit 8db43e5, with the views of the slice of run
route-3. It carries three changes against run top-1: the stages read the fitted layer RC with margins of 90, 60 and
55 ps, the power grid was rebuilt for the spine's current, and the flow mode of the top's SDC holds slew to 288 ps,
10% under the limit, because the routed top-1 broke 320 ps on 21 pins that global route parasitics had left within
it. The scan_out ports get their buffers at placement, as in the slice.

Power grid
----------

Top-1 dropped 9.7% on VDD and 9.2% on VSS at key macro 0, against 2.5%. The 40 um at the spine's west end, with both
key macros and the key table's registers, drew 18.2 mW in top-1's power run, about 9.5 W/mm\ :sup:`2`, while the
nearest VDD row of bumps lay north of the spine and the nearest VSS column 49 um east of the macro. Six grids were
tried on top-1's routed database with sign-off's ``ir`` check alone (``--only ir``), each in about two minutes; the
specification's section Power lists them. The chosen grid puts the bumps of each rail 40 um apart, with a row of each
rail over the spine and a VSS column over key macro 0, M7 straps at 5.4 um, M8 pairs at 5 um, five M9 straps under
each bump, and M5 straps at 1.35 um over the macros.

.. code-block:: text

   first route's grid:  fail drop/VDD: 9.6832 % (at most 2.5), 61 mV at u_key_table.g_macro[0].u_key.u_macro (6.34, 19.104)
   chosen grid, top-1:  pass drop/VDD: 1.5763 % (at most 2.5), 9.93 mV at u_key_table.g_macro[0].u_key.u_macro (6.34, 19.104)
   chosen grid, top-2:  pass drop/VDD: 1.5754 % (at most 2.5), 9.92 mV at u_key_table.g_macro[0].u_key.u_macro (6.34, 19.104)
                        pass drop/VSS: 1.4497 % (at most 2.5), 9.13 mV at u_key_table.g_macro[0].u_key.u_macro (6.34, 18.72)

Sign-off's DRC check ran on the chosen grid laid over top-1's routed database. It sampled 195 of 975 windows and
found markers only where top-1's signal wires on M5 and M7 crossed the new straps (82 and 28 on M5 over log
macro 0, 8 on M7), which a new route avoids, and none on M8, M9 or their vias.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Clock and routing
     - Run time, peak memory
   * - placement
     - +20.7, -69.3 after the 90 ps margin
     - not timed
     - global route overflow 0
     - 65 s, 1.4 GB
   * - clock tree, after repair
     - +56.1, -3.9 after the 60 ps margin
     - -13.6
     - mean register insertion 683.9 ps at SS; slice clock pins at 409 to 437 ps for 417.9 wanted
     - 296 s, 1.8 GB
   * - global route, after repair
     - +56.0, +1.0 after the 55 ps margin
     - +15.0
     - overflow 0, M2 17.8%, M7 0.5%
     - 198 s, 2.6 GB
   * - detailed route and fill
     - +35.3 extracted (ECO stage's view)
     - +11.0 extracted
     - 0 markers after five iterations, 54,096 fill cells
     - 4,480 s, 11.5 GB

Detailed routing took 75 minutes, 18 more than in top-1, in its first two iterations; the denser M7 straps and their
vias to M6 are the likely cause and were not measured apart.

Before the ECO
--------------

The final stage and a sign-off run of the groups slack, electrical, clocks, ir, power and routing ran on the route
before the ECO (``-D final=6_pre_eco``):

.. code-block:: text

   pass setup/func/SS: 0.036378 ns (at least 0), u_log.recent[3]_reg/QN to u_log.staging_record[64]_reg/D
   pass hold/func/FF: 0.009426 ns (at least 0), in_desc[43] to u_ingress.port_desc[43]_reg/D
   fail slew/func/SS: 1 pins over; worst place3767/A 0.3228 ns (at most 0.32)
   fail slew/func/TT: 101.3 ps (at most 60), u_dispatch.g_slice[2].first_prefix[6]_reg/CLK; 3 of 4146 pins over

Setup, hold and IR drop pass, and the rows of signoff/pending for them were removed. The three clock pins over 60 ps
hang on ``clkbuf_leaf_43_core_clk_regs``, whose other 21 sinks lie near it at x = 306 um, while these three lie 60 to
85 um west; the tree's legalizer, which may move cells 200 um after the tree is built, is the likely cause and was not
confirmed.

Flat timing of this route (``scripts/flat_timing.py`` with the pre-ECO netlist and SPEF) passed setup (+35.2 ps) and
hold (+3.1 ps, inside a slice), and failed the core skew across the hierarchy at SS: 105.0 ps late, 98.3 ps early,
against 100. The top's own flops spread 76.1 ps (``u_ingress.port_valid_reg`` latest at 712.9 ps), and the slices'
clock pins came out 20 to 27 ps apart (slice 3 earliest at 607.8 ps), since the tree placed their delay buffers by
placement parasitics.

ECO
---

The ECO stage split the leaf of the three slow clock pins, repaired 11 slew misses of its own extraction against the
flow's 288 ps (4 cells resized, 8 buffers) and 5 hold endpoints under its 10 ps target, and found no setup miss. The
scan_out ports already had their buffers from placement. Since 18 cells were new or resized, every signal net was
routed again, which took 86 minutes and ended with 0 markers.

.. code-block:: text

   before the ECO: setup WNS 35.3 ps, TNS 0.0 ps at SS, hold WNS 11.0 ps, TNS 0.0 ps at FF
   clock slew: clkbuf_leaf_43_core_clk_regs split, 12 of 24 sinks on clkbuf_leaf_43_core_clk_regs_split
   [INFO RSZ-0034] Found 11 slew violations.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   [INFO RSZ-0098] No setup violations found
   18 cells new or resized

The final stage's own extraction reads setup +39.1 ps at SS and hold +4.3 ps at FF.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing (``make flat-timing``)
     - fails: setup +39.1 ps (SS), hold +3.1 ps (FF, inside a slice), core skew across the hierarchy 106.9 ps late
       and 99.6 ps early at SS, against 100
   * - measures (``make measures``)
     - pass: slice utilization 55.34%, channels 11.988 um, SLVT 20.0% (slice) and 10.6% (top)
   * - scan flush, routed levels
     - pass: all 21 chains
   * - layer RC (``make correlate-rc RC_LEVEL=anomaly_detector``)
     - pass: 98.3% of the worst 1,000 paths within 5% on the routed wires (96.5% on the global routes)
   * - stage margins (``make correlate-margins``)
     - fails: placement 108.4 ps pessimistic; clock tree 43.1 and global route 38.1 ps pessimistic

At the top, an endpoint can lie in two path groups (a register that both clocks reach), so the 1,000 worst setup paths
named 36 endpoints twice, which the layer RC check had refused. It now takes the worst path of each endpoint, as it
did on the slice, where its figures are unchanged (97.2%).

.. code-block:: text

   FAIL func/SS: core_clk late arrival at the flops spreads 106.94 ps, more than 100, from u_slice3/u_control.op_code[1]_reg/CLK to u_ingress.port_valid_reg/CLK

``u_ingress.port_valid_reg`` shares ``clkbuf_leaf_16_core_clk_regs`` with 22 flops and the read clock of key macro 1,
which the tree stage hangs on the nearest leaf of its clock after the tree is built; that leaf is the latest of the
top (715.8 ps late at SS). The slices' clock pins came out 20 to 27 ps apart, slice 3 earliest, although the tree
stage had brought them within 20 ps of their target by placement parasitics.

Sign-off
--------

The whole ``signoff run`` on the final database ends ``SIGNOFF PASS`` with 30 checks passed, after the three rows of
signoff/pending that top-1 had left (setup, slew and IR drop) were removed; a first whole run, stopped once those three
had each reported nothing failing under its row, had passed every other group that had finished.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run top-1, after its ECO
     - Run top-2
   * - setup WNS, SS
     - -74.5 ps
     - +39.1 ps (``u_log.recent[3]_reg`` to ``u_log.staging_record[65]_reg``)
   * - hold WNS, FF
     - +3.1 ps
     - +4.3 ps
   * - pins over the 320 ps slew limit, SS
     - 39
     - 0 (worst 305.4 ps)
   * - clock pin slew, TT
     - within 60 ps
     - 52.1 ps
   * - static IR drop, VDD and VSS
     - 9.7%, 9.2%
     - 1.58%, 1.45%
   * - power, SS, workload
     - 295 mW
     - 294.7 mW
   * - DRC, LVS
     - pass
     - pass
