Second route of the slice and its first sign-off run
====================================================

Run route-2 took the slice from synthesis to GDS in the main build at commit a0ca355 with the fixes that route-1
called for: a gap of 0.96 um (twenty M4 tracks) between stacked macros, a clock tree margin of 40 ps in place of 20,
and, in the flow mode, the shift period on ``scan_en``. Placement ran at 8 threads and every later stage at 6.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Clock and routing
     - Run time, peak memory
   * - placement
     - +67.8, +17.8 after the 50 ps margin
     - not timed
     - global route overflow 0
     - 60 s, 1.1 GB
   * - clock tree, before repair
     - +4.6
     - -46.3 (TNS -19,975)
     - mean register insertion 307.6 ps at SS
     -
   * - clock tree, after repair
     - +39.3, -0.7 after the 40 ps margin
     - +2.8
     -
     - 248 s, 1.5 GB
   * - global route, after repair
     - +1.4
     - +14.8
     - overflow 0, 27.1% of resources (M2 45.9%, M3 46.1%)
     - 338 s, 2.1 GB
   * - detailed route and fill
     -
     -
     - 0 markers after 64 iterations at most, 54,417 fill cells
     - 2,783 s, 13.6 GB
   * - routed, OpenRCX
     - +27.1
     - -8.2 (one endpoint)
     - 3,760 HB4xp67 hold cells and 438 BUFx24 clock buffers, 55% utilization
     - 2 min

The baseline macro markers of route-1 are gone, and filler placement passed with the fill cells of all three
flavours.

The first whole ``signoff run`` of the slice (25 passed, 3 failed) then found three misses, and everything else,
DRC, LVS, equivalence, gate-level simulation, power and IR drop included, passed::

   FAIL  electrical   fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[1], scan_out[2], scan_out[3]
   FAIL  slack        fail hold/func/FF: -0.008168 ns (at least 0), u_baseline.g_macro[2].data_q[46]_reg/QN to
                      u_baseline.g_macro[2].u_macro.u_macro/wd_in[46]; 1 of 9620 endpoints miss
   FAIL  clocks       fail slew/func/TT: 61.025 ps (at most 60), u_counter.forward_macro[3]_reg/CLK; 1 of 4490 pins over

The hold miss is the one that the flow's own extraction reported (-8.17 ps at the same pin), so the final stage's
OpenRCX timing and sign-off agree here. The scan stitching joins the last flop of each chain straight to its
``scan_out`` port after the ports were buffered, and that flop also drives logic. The slew miss is on a leaf of 26
flops already driven by the largest clock buffer. The fixes went into a new ECO stage on the routed database
(``flow/eco/eco.tcl``): a buffer on each output port that shares its net with logic, the sinks of each clock leaf
over 60 ps at SS split onto a copy of its buffer, then hold repair with a margin of 10 ps and setup repair.

The first two ECO runs kept the wires of untouched nets and routed only the changed ones after an incremental global
route. Both times the detailed router stopped with a segmentation fault after ``Error: checkConnectivity break, net
desc_length[3]``, and the first also reported pins not visited by their guides on many untouched nets. The ECO now
destroys every signal wire and routes the block again from a new global route, which costs a full detailed route.

Records kept by hand: the tree stage's stamp of the slice was renewed three times without a rerun, after changes to
``flow/cts/cts.tcl`` that the slice does not reach (a wider legalizer window that only the top sets, SRAM clock pins
matched to the leaves of their own clock, and the balancing of hardened blocks' clock pins). In each case the stamps
differed only in the hash of that script, and every slice SRAM clock pin sits on the ``core_clk`` port net before the
tree, so the slice takes the same branch as before. A rerun of the slice's placement at 8 threads gave a database
bit-identical to the one at 4 threads (SHA-256 607f625b...).

ECO run eco-1
-------------

The ECO on the route-2 database (commit f5df9cb) put a BUFx2 on each of the four ``scan_out`` ports, split four
leaves (clkbuf_leaf_9, 64, 67 and 68 of the register tree, 14 to 26 flops each) onto copies of their BUFx24, added 37
hold buffers at the SRAM inputs, and found no setup violation. The full detailed route took 32 minutes at 6 threads
and ended with 0 markers.

.. list-table::
   :header-rows: 1

   * - Routed and extracted, flow mode
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - route-2
     - +27.1
     - -8.2
   * - eco-1
     - +22.2
     - +9.9

The second sign-off run, on eco-1 as it came out, failed ``structure``, ``equiv`` and ``rtl``::

   fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (port_buffer_scan_out_0_)
   fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
   fail registers: 11 of 4490 registers' next states differ from the synthesised netlist: u_fold.u_square.half_sum[39]_reg ...

The net that the ECO left on the last flop of chain 0 was named ``scan_out[0]``, the port's own name, and the netlist
writer wrote it as the port. The buffer's input and output then met on one net, and the squarer logic that the flop
also drives read the port. The final stage now renames such a net (here to ``scan_out_0__driver``) before it writes
the database; the slice's views came out byte-identical, since the database had been connected correctly all along.

The third whole run, on eco-1 with the renamed net (the flow of commit 05a42ff), ended
``SIGNOFF PASS anomaly_slice: 28 passed``, with frozen, antenna, rebuilt, levels, faults and record not applicable.
Its figures, which ``runs/signoff.csv`` records:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner
     - +22.2 ps
   * - hold slack, worst mode and corner
     - +4.8 ps
   * - clock latency, skew, port skew, clock slew
     - 271 ps, 52.6 ps, 30.6 ps, 43.4 ps
   * - utilization (cells, taps and macros over the core)
     - 55.1%
   * - power at SS, macros at 3 mW each from the specification
     - 64.3 mW
   * - static IR drop (limit 0.5%)
     - 0.38% (2.4 mV)
   * - DRC
     - no judged marker; 23,270 markers in 14 rules that stock blocks break too, on 36 of 171 windows
