Clock sink balancing
====================

Top-2 missed the core skew across the hierarchy: 106.9 ps late and 99.6 ps early at SS over the 22,018 flops of both
levels (``make flat-timing``), against 100. Before the fix, the routed top-2 and route-3 databases were read with
``flow/report/clock_spread.tcl`` (the registers' arrival midway between early and late at SS, from the final
extraction).

.. code-block:: text

   top-2, 6_final at SS: registers' mean 637.6 ps
     registers              4058 pins, 598.9 to 672.0 ps, spread 73.1 ps, -38.7 to +34.4 ps from the registers' mean
     SRAM clock pins           6 pins, 647.5 to 677.4 ps, spread 29.9 ps, +9.8 to +39.8 ps from the registers' mean
     block clock pins+ins.     4 pins, 622.8 to 647.4 ps, spread 24.6 ps, -14.8 to +9.8 ps from the registers' mean
     earliest leaves: clknet_4_*_0_u_key_table.valid_clk[0]  598.9 to 601.2 ps (behind the key valid gate)
     latest leaves:   clknet_1_*__leaf_u_ingress.g_disp[54,134].group_clk  666.2 to 668.8 ps (displacement gates)
                      clknet_leaf_16_core_clk_regs  660.1 to 672.0 ps, with key macro 1's read clock on it

   route-3, 6_final at SS: registers' mean 274.1 ps
     registers              4490 pins, 239.0 to 293.3 ps, spread 54.3 ps
     SRAM clock pins          12 pins, 271.4 to 305.8 ps, -2.8 to +31.7 ps from the registers' mean
     earliest leaves: clknet_3_*__leaf_u_control.operation_clk  239.0 to 245.3 ps (behind the operation gate)
     latest leaves:   clknet_1_*__leaf_u_fold.stage_clk[0]  293.0 to 293.3 ps

Both extremes of each level were gated registers, which the tree builder balances coarsely against the free ones,
plus the one free leaf that also carried an SRAM clock pin. The slices' pins, with each slice's insertion delay,
spread over 24.6 ps because their delay buffers had been chosen on placement parasitics.

Trials
------

Each trial ran the new clock tree stage on the placed databases of route-3 and top-2, and the balancing again on
global-route parasitics on their ``4_cts`` databases, in scratch folders at 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 40 50

   * - Trial
     - Result
   * - every free leaf, gate, SRAM and slice pin as a group; late groups moved one level up the tree
     - diverged on both levels: after five rounds the worst group was 190 to 350 ps late, since a leaf moved up loads
       the level above with a long wire
   * - gates, SRAMs and slices only; an SRAM's own leaf upsized when late
     - stable for gates and slices, but the SRAM leaves swung by 40 to 140 ps between rounds
   * - gates (delay buffers or one level up), SRAMs and slices (delay buffers only), on placement parasitics
     - stable; the top's registers still read 125 ps of spread on placement parasitics, against 70 ps on
       global-route parasitics and 73 ps routed, so placement parasitics cannot judge the tree
   * - the same again on global-route parasitics (``flow/route/balance_clock.tcl``)
     - slice: registers 59.0 to 36.7 ps, SRAMs 30.3 to 16.3 ps; top: registers 70.4 to 50.0 ps, slices' pins 34.8
       to 11.0 ps, SRAMs 15.0 to 6.5 ps

The flow keeps the last two: after the tree on placement parasitics, so that the clock tree stage's repairs see the
slices near their place, and again on global-route parasitics in a session of its own ahead of the global route
stage. That session's incremental routes left the resizer unable to work (EST-0104, inconsistent parasitics state)
when they shared a session with repair_design.
