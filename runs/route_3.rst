Slice with the fitted layer RC
==============================

Run route-3 took the slice from synthesis to GDS in the main build at commit 0ee12c8, the first build whose stages
read the layer RC fitted to the slice's extraction (*Layer RC fit on the routed slice*), with setup margins of 90, 60
and 55 ps at placement, clock tree and global route in place of 50, 40 and 0. Two other changes came with it. Output
ports whose net also feeds logic (the four scan_out ports, each on the last flop of its chain) get their own buffer at
placement, where the ECO stage had added them before, and the port keeps its net, so the netlist's port and net names
agree. The ECO stage's setup repair now only sizes cells and swaps flavours (``-skip_gate_cloning -skip_buffering``),
because on the top a cloned buffer had been legalized far from its loads. Placement ran at 8 threads and every later
stage at 6.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Clock and routing
     - Run time, peak memory
   * - placement
     - +89.6, -0.4 after the 90 ps margin
     - not timed
     - global route overflow 0
     - 38 s, 1.0 GB
   * - clock tree, after repair
     - +61.3, +1.3 after the 60 ps margin
     - -19.4
     - mean register insertion 315.4 ps at SS
     - 189 s, 1.5 GB
   * - global route, after repair
     - +53.3, -1.7 after the 55 ps margin
     - +15.0
     - overflow 0, 27.2% of resources (M2 46.4%, M3 46.0%)
     - 165 s, 2.1 GB
   * - detailed route and fill
     - +25.0 extracted (ECO stage's view)
     - +7.7 extracted
     - 0 markers, 54,550 fill cells
     - 1,857 s, 13.5 GB
   * - ECO, every net routed again
     - +37.9 extracted
     - +3.1 extracted
     - 0 markers, 54,547 fill cells
     - 2,042 s, 14.9 GB

The ECO stage found hold at 7.7 ps on its own extraction, under its 10 ps target, and six clock leaves whose sinks saw
more than 60 ps of slew at SS:

.. code-block:: text

   before the ECO: setup WNS 25.0 ps, TNS 0.0 ps at SS, hold WNS 7.7 ps, TNS 0.0 ps at FF
   clock slew: clkbuf_leaf_32_core_clk_regs split, 12 of 24 sinks on clkbuf_leaf_32_core_clk_regs_split
   ...
   [INFO RSZ-0032] Inserted 22 hold buffers.
   [INFO RSZ-0098] No setup violations found
   28 cells new or resized

Since cells changed, every signal net was routed again, which took 34 minutes. The new routes gained 12.9 ps of setup
and lost 4.6 ps of hold, so the stage's hold target held before the reroute only.

Sign-off
--------

The whole ``signoff run`` ends ``SIGNOFF PASS`` with 29 checks passed, and a second whole run with ``--record``,
which wrote the figures to ``runs/signoff.csv``, with 28 (its ``record`` check does not apply to itself).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run eco-1 (first layer RC)
     - Run route-3 (fitted layer RC)
   * - setup WNS, SS
     - +22.2 ps
     - +37.9 ps (``u_counter.update_entry[7]_reg`` to a coalescing buffer entry)
   * - hold WNS, FF
     - +4.8 ps
     - +3.1 ps (``u_lookup.alarm[115]_reg`` to the next alarm flop's scan input)
   * - clock skew, latency at SS
     - 52.6 ps, 271 ps
     - 54.3 ps, 274 ps
   * - clock pin slew, TT
     - within 60 ps
     - 51.7 ps
   * - hold cells
     - 3,760
     - 4,146
   * - utilization
     - 55.1%
     - 55.3%
   * - static IR drop
     - 0.38%
     - 0.38% (VDD), 0.37% (VSS)
   * - power, SS, workload
     - 64.3 mW
     - 64.1 mW
   * - wire
     - 230,041 um
     - 231,050 um

Both correlation checks pass on this route (``make correlate-rc``, ``make correlate-margins``): 97.2% of the worst
1,000 paths are within 5% with the fitted set, and the three stages are 36.6 to 39.6 ps pessimistic.

Not checked here
----------------

Hold at +3.1 ps leaves no margin for a loss in flat timing. The flat timing of both levels with top-2 (``make
flat-timing``) read the same +3.1 ps inside a slice, so no loss was measured on this route. The scan flush and the measures of this route are in the
top's record.
