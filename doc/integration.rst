Anomaly detector integration notes
==================================

The anomaly detector (``anomaly_detector``) is a hard block of 384.912 by 240.570 um on the ASAP7 kit. The chip
places it eight times, once for each 400GbE port, and the copies share no signal. Each copy takes its own clocks,
resets, scan chains and supply bumps. Inside, four copies of the hardened ``anomaly_slice`` stand in a row along the
north side over a spine that holds the top's own logic. What the block does at its ports is
specified in *Anomaly detector interface*.

Each figure below names the run that made it, which is the clean build signoff-2 unless another run is named. In
signoff-2, ``make signoff`` ran on a fresh checkout with an empty build folder and built both levels from synthesis to
GDS, the top around the slice views of the same build. Figures from a sign-off check are those of the whole
``signoff run`` of that build at the level concerned. Timing is at SS (0.63 V, 100 C) with 5% OCV, hold also at FF,
on parasitics extracted from the routed layout.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 30

   * - Level
     - Die (um)
     - Core (um)
   * - ``anomaly_detector``
     - 384.912 x 240.570
     - 380.592 x 236.250, from (2.160, 2.160)
   * - ``anomaly_slice``, inside the top
     - 86.076 x 188.190
     - 86.076 x 187.380, from (0.000, 0.540)

Each signal pin sits on the outline, on a routing track, as a rectangle 0.024 um wide and 0.192 um deep. The north
edge has no signal pin. Within a group the bits ascend with the coordinate (``in_desc[0]`` is the southmost input,
``scan_in[0]`` the westmost south pin). The positions below were read from the routed database of signoff-2.

.. list-table::
   :header-rows: 1
   :widths: 30 8 7 24 10

   * - Ports, in order along the edge
     - Edge
     - Layer
     - Span (um)
     - Pitch (um)
   * - ``in_desc[0:63]``, ``in_valid``
     - west
     - M4
     - y 39.468 to 48.684
     - 0.144
   * - ``out_alarm``, ``out_desc[0:63]``, ``out_tracked``, ``out_valid``
     - east
     - M4
     - y 3.996 to 48.348
     - 0.672
   * - ``scan_in[0:20]``
     - south
     - M5
     - x 126.684 to 134.364
     - 0.384
   * - AHB inputs: ``ahb_addr``, ``ahb_burst``, ``ahb_prot``, ``ahb_ready``, ``ahb_sel``, ``ahb_size``,
       ``ahb_trans``, ``ahb_wdata``, ``ahb_write``
     - south
     - M5
     - x 135.132 to 157.404
     - 0.384
   * - ``window_tick``, ``core_rst_n``, ``core_clk``, ``fabric_clk``, ``fabric_rst_n``, ``scan_en``
     - south
     - M5
     - x 180.828 to 204.108
     - 4.656
   * - AHB outputs: ``ahb_irq``, ``ahb_rdata``, ``ahb_readyout``, ``ahb_resp``
     - south
     - M5
     - x 227.580 to 240.636
     - 0.384
   * - ``scan_out[0:20]``
     - south
     - M5
     - x 241.404 to 249.084
     - 0.384

The descriptor inputs face the parser on the west edge, level with the key macros, and the marked descriptors leave
along the spine on the east edge towards the drop stage. The south pins sit beside the two event log macros in the
middle of the spine, with the clocks and resets between them. A copy placed mirrored mirrors its pin sides and its
bump pattern with it. The views were written and analysed for the block as placed here (R0).

Keep-outs and routing over the block
------------------------------------

The block uses all the routing layers over its whole outline, so the chip routes no signal and places no cell over it.

.. list-table::
   :header-rows: 1
   :widths: 12 60

   * - Layer
     - Use inside the outline
   * - M1, M2
     - cell pins and supply rails
   * - M2 to M6
     - signals of the slices and the spine, M5 and M6 supply straps
   * - M7
     - the top's signals (1,464 um in signoff-2) and supply straps over the whole die, also over the slices
   * - M8, M9
     - supply mesh over the whole die, no signals
   * - above M9
     - the chip's bumps, which land on the M9 straps

The block's rows stop 2.16 um inside the outline on every side. Its M7, M8 and M9 straps run to the outline, and their
ends there are supply pins, so a chip-level wire on those layers must keep clear of the edges. Inside the block, the
channels between slices and the macro halos (2.16 um) are placement blockages, and a slice blocks M1 to M6 over its
whole outline, which leaves M7 over the slices to the top.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 0.63 V at SS. The chip feeds it from bumps that land on the
block's M9 straps. The grid below is the one in the routed database of signoff-2.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 44

   * - Layer
     - Width (um)
     - Direction
     - Straps
   * - M9
     - 1.6
     - vertical
     - three straps of a rail under each bump column, 6.4 um apart, at the bump's x less 7.2, less 0.8 and plus
       5.6 um (two under the westmost ``VSS`` column)
   * - M8
     - 1.6
     - horizontal
     - a ``VSS`` and a ``VDD`` strap every 5 um over the whole die, ``VSS`` at y = 5.36 um and ``VDD`` at 7.36 um in
       the first pair
   * - M7
     - 0.544
     - vertical
     - one strap of each rail every 5.4 um over the whole die
   * - M6, M5
     - 0.288, 0.12
     - horizontal, vertical
     - straps of the spine and, inside each slice, of the slice grid. The slices' M6 straps are their supply pins
       and meet the top's M7 straps.

The bumps of each rail stand on a 40 um grid with a pad of 16 um, and the grids of the two rails are offset by half
a pitch both ways. One row of each rail crosses the spine, and a ``VSS`` column stands over key macro 0, where the
block draws the most current per area.

.. list-table::
   :header-rows: 1
   :widths: 8 26 26 8

   * - Rail
     - Columns, x (um)
     - Rows, y (um)
     - Bumps
   * - ``VDD``
     - 28.456 + 40 *k*, *k* = 0 to 8
     - 16.16 + 40 *j*, *j* = 0 to 5
     - 54
   * - ``VSS``
     - 8.456 + 40 *k*, *k* = 0 to 9
     - 36.16 + 40 *j*, *j* = 0 to 4
     - 50

The IR analysis feeds each rail at three points along each M9 strap under a pad (486 points on ``VDD`` and 435
on ``VSS`` in signoff-2) and takes them as ideal supplies. The power grid stage writes these points, and the top's
sign-off configuration keeps a copy that its ``rebuilt`` check compares with the built one. A bump pattern other than
this one needs the IR analysis run again. The strap ends at the outline were not used as feeds in any analysis.

.. list-table::
   :header-rows: 1
   :widths: 40 16 14

   * - Figure, workload run of the bench at SS
     - Value
     - Run
   * - power of one block
     - 294.4 mW
     - signoff-2
   * - of which one slice
     - 64.1 mW
     - signoff-2
   * - of which the 36 SRAM macros
     - 150.2 mW
     - signoff-2
   * - current in each rail of one block (294.4 mW at 0.63 V)
     - 467 mA
     - signoff-2
   * - mean current of a ``VDD`` bump, of a ``VSS`` bump
     - 8.7 mA, 9.3 mA
     - signoff-2
   * - eight blocks
     - 2.36 W, 3.74 A a rail
     - signoff-2
   * - static IR drop in the top, ``VDD`` and ``VSS`` (limit 2.5%)
     - 1.58% (9.94 mV), 1.51% (9.51 mV), both at key macro 0
     - signoff-2
   * - static IR drop in a slice, ``VDD`` and ``VSS`` (limit 0.5%)
     - 0.38% (2.39 mV), 0.37% (2.34 mV), at counter macro 2
     - signoff-2

The specification's limit of 3% per rail is shared between the levels, since their drops add (the specification,
section Power), so in signoff-2 the block drops at most 1.96% from its M9 straps to a cell. The drop of the bumps,
the package and the chip's own grid above M9 is not in these figures and not in that limit.

No SRAM macro has characterized power. The sign-off configuration of each level gives each macro 3 mW, which the
power check combines with the kit's typical-only Liberty. On the workload of signoff-2 a register file macro
(counter or key) came to 5.5 mW and a RAM macro (baseline or log) to 2.8 mW. The power, current and IR figures above
therefore rest on that assumption and are estimates.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 38

   * - Clock
     - ``func``
     - ``scan_shift``
     - Insertion delay from the pin, mean over the top's registers, SS, TT, FF (signoff-2)
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - 608.2 ps, 460.2 ps, 377.4 ps
   * - ``fabric_clk``
     - 2.5 ns
     - 10 ns
     - 76.2 ps, 57.9 ps, 48.0 ps

Over all 22,018 ``core_clk`` flops of both levels, the arrival spreads over 82.0 ps late and 69.7 ps early at SS
and 81.2 ps late at FF (``make flat-timing``, signoff-2; 598.4 to 680.4 ps late at SS). The flow's own extraction
gives the same mean register arrival at the top as the table above, 608.2 ps at SS (signoff-2). The slices' own trees
take 275.2 ps at SS from the slice pin (signoff-2). Clock pin slew is 48.0 ps at worst at TT (signoff-2).

``fabric_clk`` is asynchronous to ``core_clk``, so the chip need not relate their phases. Every crossing is a
``sync_bit`` synchronizer or a bundle held stable by the four-phase handshake, and is bounded in the constraints to
one core period with ``set_max_delay -ignore_clock_latency`` and no hold check. The bench ran the clocks at 1.0 GHz
and 400 MHz, with two phases between them, and the minimum reset length below counts fabric cycles of 2.5 ns, so a
slower ``fabric_clk`` needs a longer reset.

Both clock inputs are timed as driven by ``BUFx4_ASAP7_75t_R``, like the other inputs, and the block's trees are
built for that drive.

``window_tick`` comes from the chip's time base, nominally once every 1 ms. It is a ``core_clk`` input with a budget
of 500 ps and has no synchronizer, so a time base on another clock must be synchronized to ``core_clk`` before the
pin. The block takes a tick on a rising level, a cycle in which the pin is high after a cycle in which it was low, so
the pin must be low for at least one core cycle between ticks. A tick that is high when the core reset ends is not
counted (*Anomaly detector interface*, section Window and reset).

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 36

   * - Reset
     - Minimum length
     - Synchronized in
     - What it clears
   * - ``core_rst_n``
     - 20 ns
     - ``core_clk``
     - every key valid bit, tracked and alarm bit, pointer, count, register, displacement and pipeline valid of the
       top's core side and of the four slices. The SRAMs keep their contents.
   * - ``fabric_rst_n``
     - 20 ns
     - ``fabric_clk``
     - the AHB side, which returns to idle. The core side keeps its state.

Both resets are active low and asserted asynchronously. Each may be asserted alone, in mid-traffic, or with the
other, and the 20 ns covers each case (the specification, section Reset). Every flop has a synchronous reset,
because no ASAP7 scan flop has an asynchronous one, so both clocks must run for the whole of a reset. The raw reset
pins reach only the first stage of their synchronizers, bounded to one core period (933.2 ps of slack at SS,
signoff-2), so the chip may drive them from any clock domain.

At power-up the chip starts both clocks, asserts both resets for at least 20 ns and releases them in either order.
A descriptor is accepted from the first cycle after the core reset ends and misses until the host writes its key.
Core-side AHB transfers end with ERROR until ``HOST_STATUS.core_up`` reads 1, and the host polls it before it writes
the configuration, the displacements and the keys (*Anomaly detector interface*, sections Host interface and Window
and reset). In ``scan_shift`` both resets are held high.

Port timing
-----------

The budgets are those of the specification and *Anomaly detector interface*, section Top-level ports, and the
constraints apply them by clock and interface. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives
5 fF, so a long chip wire needs a repeater near the pin. Each budget counts from the clock at the block's own
registers: the constraints refer the port delays to the register clock pin nearest the mean arrival, which was
``u_key_table.g_valid[0].row[86]_reg`` at 608.2 ps for ``core_clk`` and ``u_reset.u_fabric_sync.data_out_reg`` at
76.3 ps for ``fabric_clk`` (SS, signoff-2). The chip's tree must therefore bring ``core_clk`` to the neighbouring
registers with the block's insertion delay, or the difference comes off the budget. Minimum delays outside are taken
as 0 ps for hold.

.. list-table::
   :header-rows: 1
   :widths: 28 12 16 14 14

   * - Interface
     - Clock
     - Budget outside
     - Setup slack, SS
     - Hold slack, FF
   * - descriptors in (``in_valid``, ``in_desc``)
     - ``core_clk``
     - 400 ps input
     - 68.5 ps
     - 26.2 ps
   * - marked descriptors out (``out_*``)
     - ``core_clk``
     - 450 ps output
     - 345.6 ps
     - 43.2 ps
   * - ``window_tick``
     - ``core_clk``
     - 500 ps input
     - 68.4 ps
     - 44.1 ps
   * - AHB inputs
     - ``fabric_clk``
     - 1.25 ns input
     - 782.3 ps
     - 23.1 ps
   * - AHB outputs
     - ``fabric_clk``
     - 1.25 ns output
     - 957.2 ps
     - 46.0 ps
   * - ``scan_in``, chains 0 to 19 and 20
     - ``core_clk``, ``fabric_clk``
     - 200 ps input
     - 165.8 ps
     - 24.4 ps
   * - ``scan_out``
     - ``core_clk``, ``fabric_clk``
     - 200 ps output
     - 350.6 ps
     - 76.1 ps
   * - ``scan_en``, ``scan_shift`` only
     - ``core_clk``
     - 200 ps input
     - 8,485 ps
     - 106.7 ps
   * - ``core_rst_n``, ``fabric_rst_n``
     - none
     - 1,000 ps to the first synchronizer stage
     - 933.2 ps
     - not timed

The slacks are the worst of each interface in ``func`` (``scan_en`` in ``scan_shift``) from the timing of the top's
sign-off run in signoff-2, with the slices as their Liberty views of the same build. The descriptor input and
``window_tick`` have the least setup margin, and the AHB inputs the least hold margin. The whole-block timing of both
levels flat, with each slice on its own parasitics, passes setup (+19.7 ps) and hold (+6.4 ps) in both modes at SS,
TT and FF (``make flat-timing``, signoff-2).

Scan
----

The block has 21 full-scan chains, and no chain mixes the clocks. Bit ``4*i+j`` of ``scan_in`` and ``scan_out`` is
chain *j* of slice *i*, bits 16 to 19 are the top's ``core_clk`` chains and bit 20 is its ``fabric_clk`` chain.

.. list-table::
   :header-rows: 1
   :widths: 22 12 16 14

   * - Chains
     - Clock
     - Flops each
     - Run
   * - 0 to 15, four in each slice
     - ``core_clk``
     - 1,123, 1,123, 1,123, 1,121
     - signoff-2
   * - 16 to 19
     - ``core_clk``
     - 1,015, 1,015, 1,015, 1,013
     - signoff-2
   * - 20
     - ``fabric_clk``
     - 88
     - signoff-2

In ``scan_shift`` both clocks run at 100 MHz, ``scan_en`` is high and both resets are held high. A load of the
longest chain takes 1,123 shift cycles, 11.23 us. The scan flops have only an inverted output, so every chain
inverts the shifted data an odd number of times, except the fabric chain, which inverts it an even number of times.
``scan_en`` drives the scan enable of every scan flop and the test enable of every clock gate. It is timed on
``core_clk`` alone, and its buffer tree was sized for the 10 ns shift period, not for a functional cycle. In
``func`` it must be held low. The chains stay wired in ``func``, so the scan pins keep their budgets in both modes.

The shift simulation of the routed databases (``make scan-flush SCAN_FLUSH_STAGE=6_final``, Icarus, no timing, the
two clocks in phase) passes on all 21 chains (signoff-2). Capture, ATPG and test coverage were not run.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/LEVEL/`` from each level's final database,
reads every view back, and lists the files with their SHA-256 in ``build/handoff/manifest.sha256``. It rebuilds no
stage, so the build must be complete first. The views of one level, with ``CORNER`` one of SS, TT and FF and
``MODE`` one of ``func`` and ``scan_shift``:

.. list-table::
   :header-rows: 1
   :widths: 26 50

   * - File
     - Content
   * - ``LEVEL.gds``
     - the routed level. The top's holds the slices' layout.
   * - ``LEVEL.lef``
     - outline, pins and an obstruction on each occupied layer over the whole outline (up to M9 at the top). At the
       top the M9 straps of ``VDD`` and ``VSS`` are supply pins as well, for the bumps over them.
   * - ``LEVEL_CORNER.lib``
     - timing view at the corner, written without the constraints' derates, so the chip applies its own OCV to the
       block's arcs
   * - ``LEVEL.v``, ``LEVEL.phys.v``
     - the final netlist without and with the fill, tap and decap cells
   * - ``LEVEL_CORNER.spef``
     - the OpenRCX extraction of the level's own nets. The kit has one set of extraction rules, so the three
       corners hold the same parasitics, as in sign-off. Each slice copy takes the slice's SPEF.
   * - ``LEVEL_MODE_CORNER.sdc``
     - the constraints of the mode as sign-off reads them at the corner, with the port delays referred to the
       register clock pin at that corner's mean arrival
   * - ``LEVEL_scan_chains.json``
     - each chain's ports, clock, length, inversion and flops in shift order, and the shift settings

The chip needs the views of ``anomaly_detector``. The slice's views serve the top and are the same files that the
top was built and signed off with. The GDS has no layout for the two SRAM macro types (``fakeregfile_128x64`` and
``fakeram_256x64``), whose cells are empty and must be replaced by the memories' own layout.

Estimates
---------

These figures rest on the kit's SRAM views, which are abstracts with typical-only Liberty, or on the project's own
behavioural SRAM models, and are estimates:

- timing on any path that starts or ends at a SRAM macro, timed with the typical view and a 10% derate, the hold
  repair at the macro inputs among them
- the power, current and IR figures, through the 3 mW a macro
- DRC and LVS, which take each macro as its LEF pins
- the simulations of the bench and of the netlists, which use the behavioural models of the two macros
- the hold cells at the SRAM inputs (175 of the slice's 2,280 in signoff-3), which follow from the macros' typical
  hold times.

Hold cells
----------

The census of the routed levels (``make hold-census``) sorts the hold cells by the endpoints that their chains reach.
In release 1.0 most of them served the scan shift path. The chains had been stitched by location before the clock
tree existed, so two thirds of the scan links joined two clock leaves, and every repair placed the largest delay cell.
From release 1.1 the chains are ordered again on the built tree, scan inputs get cells of their own, and every cell is
sized to its need.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14

   * - Hold cells, routed
     - Slice, signoff-2
     - Slice, signoff-3
     - Top, signoff-2
     - Top, signoff-3
   * - scan inputs only
     - 2,017
     - 292
     - 1,798
     - 652
   * - scan inputs and functional logic on one net
     - 1,335
     - 0
     - 1,877
     - 0
   * - functional logic
     - 643
     - 1,635
     - 519
     - 827
   * - flop D inputs
     - 166
     - 178
     - 89
     - 77
   * - SRAM inputs
     - 148
     - 175
     - 145
     - 135
   * - all
     - 4,309
     - 2,280
     - 4,428
     - 1,691

The top's figures count its own logic. In signoff-3 the slice's chains cross a clock leaf 330 times and the top's 665
times, and 287 and 624 scan links carry cells, most of them one ``HB1xp67``. The slice's floorplan still allows area for 3,500 hold buffers of ``BUFx2`` size
(``HOLD_BUFFERS``, ``HOLD_BUFFER_CELL``), the frozen input that sized its core.

Not analysed
------------

- Signal integrity: no crosstalk delay or noise analysis was run. The timing figures leave coupling out.
- Electromigration: no check of current density on the grid or on signal wires. The IR solver reports its largest
  current in one grid segment (2.89 mA on ``VDD`` and 3.42 mA on ``VSS`` in signoff-2), and no limit was applied.
- Dynamic IR drop: only static drop on the workload's average power was analysed.
- Characterized SRAM power and timing: none exists for these macros.
- Glitch power: the activity comes from a simulation without cell delays.
- DRC sampled 195 of the top's 975 windows and 36 of the slice's 171 (signoff-2). The 306,806 markers at the
  top lie in 18 rules that stock blocks also break and were not judged.
- LVS: the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was
  extracted. At the top the slices were traced to their pins only.
- Antennas: the kit has no antenna rules, so no antenna check ran.
- Clock domain crossings were checked for their structure, and their behaviour only in the bench.
- The block was analysed alone, without the chip's clock tree, package or neighbours.

Open items
----------

The make of the clean build signoff-2 ended ``17 passed, 0 failed``, and the sign-off runs of both levels ended
``SIGNOFF PASS`` (slice 29 checks, top 31). These items stay open after it:

.. list-table::
   :header-rows: 1
   :widths: 28 50

   * - Item
     - Figure and cause
   * - hold after the ECO
     - In signoff-2 the ECO stage left hold under its own 10 ps target at the top (+11.2 ps before the ECO, +6.4 ps
       after it and in sign-off), since its setup sizing came after its hold repair. In signoff-3 it repairs hold
       last, on an extraction of its setup round, and ends at +10.0 ps at both levels (top: +2.5 ps after the setup
       round).
   * - global-route estimate of the layer RC check
     - The estimate from global routes can miss a pin whose cell the ECO resized across a GCell edge (EST-0026,
       ``hold4900/Y`` in signoff-1). The check lists such a pin beside the global-route figure, which no limit holds.
       In signoff-2 it listed none, and at the top 98.6% of the worst 1,000 paths were within 5% on the routed wires
       and 99.1% on the global routes.
   * - layer RC of M7
     - M7 keeps the rules' values, since the top routes only 1,464 um on it (signoff-2)
   * - SRAM views
     - The SRAM views are typical only, and no macro has characterized power. Timing at the macros rests on a 10%
       derate and every power, current and IR figure on an assumed 3 mW a macro (section Estimates).
   * - ``sweep_record``
     - one term of ``record_active`` is implied by another and changes nothing. It stays, since the RTL is frozen.
