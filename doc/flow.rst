Anomaly detector implementation flow
====================================

The anomaly detector is built in two levels on the ASAP7 kit: the hardened ``anomaly_slice``, then the top
``anomaly_detector``, which reads the slice through an abstract LEF and Liberty views written from the slice's routed
and extracted database. Each level goes from SystemVerilog to GDS through the project's stages, which are Yosys
and OpenROAD Tcl scripts with Python on OpenDB for floorplan, pin, scan and ECO work, run by make. The technology
set-up, the layer RC and the stage margins that the stages read are built from the installed kit and from this
block's correlation runs. This document describes the flow as the baseline for the next ASAP7 block. What the
flow must achieve is in the specification, and what the block does in *Anomaly detector interface*.

Figures name the run that made them, as *Runs* lists them: route-3 for the slice (flow of commit 0ee12c8) and top-2
for the top (flow of commit 8db43e5, with the slice of route-3). Placement ran at 8 threads, and the stages from the
clock tree on at 6; they now run at 8.

Build
-----

``make signoff`` builds both levels from a clean checkout, runs the sign-off command on the slice and then the top,
and runs the project's checks. The stage targets (``make place-slice``, ``make route-top`` and the rest) build a
level up to that stage. Each stage writes into ``build/LEVEL/`` and reruns only when the
content of one of its inputs, or its command line, differs from the stamp beside its output. Each tool session
appends its run time and peak memory to ``build/LEVEL/logs/times.txt``.

``NUM_THREADS`` sets the thread count of synthesis and of the placement stages, and ``ROUTE_THREADS`` (default 8)
that of the stages from the clock tree on. Pin both on the command line, since the detailed router's result depends on
its thread count. The release build signoff-2 ran with ``NUM_THREADS=14 ROUTE_THREADS=14 SIGNOFF_CORES=14``. The
top's stages need the slice's abstract, which ``make abstract-slice`` writes from the slice's ``6_final`` database.
``PNR_ABSTRACT_SOURCE=3_place`` lets the top start from the placed slice instead, with an estimated clock latency.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 30

   * - Stage
     - Scripts
     - Writes into ``build/LEVEL/``
   * - technology set-up
     - ``flow/tech/make_tech.py`` with ``cells.toml``, ``margins.tcl``, ``layers.tcl`` and the fitted layer RC of
       each level
     - ``build/tech/``, shared by both levels
   * - synthesis
     - ``flow/synth/synth.tcl`` (Yosys with ``read_slang``), ``abc_delay.script``, ``clock_gate.v``, then
       ``check_sdc.tcl`` in OpenROAD for each mode
     - ``1_synth.v``, cell report, timing report of each mode
   * - floorplan
     - ``flow/floorplan/floorplan.tcl``, ``LEVEL.py`` with ``edge_pins.py``, ``tapcell.tcl``, ``check_macros.py``
     - ``2_floorplan.odb``
   * - power grid
     - ``flow/pdn/pdn.tcl`` with ``LEVEL.tcl`` and ``check_supply.tcl``, at the top also ``bumps.py``
     - ``2_pdn.odb``, at the top also ``bumps.txt`` and ``power_sources.toml``
   * - global placement and scan
     - ``flow/place/global_place.tcl``, ``scan_chains.py``
     - ``3_gplace.odb``
   * - placement
     - ``flow/place/place.tcl``, ``port_buffers.tcl``
     - ``3_place.odb``
   * - clock tree
     - ``flow/cts/cts.tcl``, ``balance_sinks.tcl``, ``check_latency.tcl``, ``corners.tcl``
     - ``4_cts.odb``
   * - global route
     - ``flow/route/global_route.tcl``
     - ``5_1_groute.odb``
   * - detailed route
     - ``flow/route/detail_route.tcl``
     - ``5_route.odb``, and ``5_route_unfilled.odb`` before fill
   * - ECO
     - ``flow/eco/eco.tcl``
     - ``5_3_eco.odb``
   * - final
     - ``flow/final/final.tcl``
     - ``6_final.odb``, DEF, netlist with and without supplies, SPEF
   * - GDS
     - ``flow/final/stream_gds.py`` (KLayout)
     - ``6_final.gds``
   * - slice abstract
     - ``flow/abstract/timing_model.tcl`` once a corner, ``flow/abstract/lef.tcl``
     - ``abstract/anomaly_slice.lef`` and ``anomaly_slice_SS.lib``, ``_TT.lib``, ``_FF.lib``

The placement, clock tree, global route and final stages write their setup and hold figures to
``reports/STAGE_metrics.json``, which the margin correlation reads.

.. list-table::
   :header-rows: 1
   :widths: 24 22 22

   * - Stage, run time and peak memory
     - Slice, signoff-2
     - Top, signoff-2
   * - floorplan (four sessions)
     - 13.5 s, 0.42 GB
     - 25.8 s, 0.36 GB
   * - power grid
     - 2.8 s, 0.26 GB
     - 3.6 s, 0.20 GB with the bumps
   * - global placement and scan
     - 124.6 s, 0.63 GB
     - 65.4 s, 0.46 GB
   * - placement
     - 47.9 s, 1.02 GB
     - 93.5 s, 1.41 GB
   * - clock tree
     - 307.8 s, 1.59 GB
     - 1,014 s, 1.94 GB
   * - balancing on global routes
     - 121.9 s, 2.10 GB
     - 213.0 s, 2.61 GB
   * - global route
     - 151.9 s, 2.10 GB
     - 254.7 s, 2.60 GB
   * - detailed route and fill
     - 1,407 s, 16.3 GB
     - 3,361 s, 15.2 GB
   * - ECO (incremental; nothing to change on the slice, 28 cells and 54 nets at the top)
     - 120.1 s, 3.27 GB
     - 618.3 s, 16.0 GB
   * - final
     - 66.8 s, 1.64 GB
     - 85.1 s, 1.36 GB
   * - GDS
     - 4.8 s, 0.59 GB
     - 9.2 s, 0.67 GB
   * - abstract, three timing views and the LEF
     - 74.4 s, 0.71 GB
     -
   * - in all, synthesis included
     - 40 minutes
     - 97 minutes

The figures come from the time logs of signoff-2 at 14 threads. The slice held 35,673 standard cells and 8 macros,
and the top 22,242 standard cells, 4 macros and the 4 slices (``make measures``, signoff-2). Detailed routing and
the ECO take 61% of the slice's time and 68% of the top's, and all of the memory above 3 GB. At 8 threads
(signoff-1) the slice's detailed route took 1,893 s and the top's 4,479 s. The top's clock tree stage took 1,014 s
in signoff-2 against 296 s in top-2. After the tree it had 4,864 hold endpoints to repair at FF (62.6 ns of TNS)
against 4,271 (44.6 ns) in signoff-1, with less setup slack to spend, and it left -37.8 ps, which global route
closed.

Synthesis
~~~~~~~~~

Yosys reads the RTL that the level's design description lists, with the hardened slice as a black box at the top.
The RTL's ``clock_gate`` is mapped to the kit's ICG, synthesis runs one module at a time, and abc maps the logic for
delay against the core period over the LVT and SLVT signal cells. The design is then flattened, every flop becomes
``SDFHx1`` with its scan enable on ``scan_en``, and each scan input is tied low until the chains are stitched. The
SDC of each mode is then read on the netlist in OpenROAD, where any warning, a name that matches nothing or a
finding of ``check_setup`` stops the build.

Floorplan and power grid
~~~~~~~~~~~~~~~~~~~~~~~~

``floorplan.tcl`` sizes the core. The slice's core comes from the synthesized cell area, an allowance of 3,500 hold
buffers and the macro area at 54% utilization, and its height from the top's 1.6:1 outline. The top's core is the
slice height plus the spine. The level's Python script then places the macros and the pins by query, and sets the
halos and the channel blockages. Each scan input is looped to its own flop's output, so that it stays a constrained
endpoint and no tie cell is placed for it. ``check_macros.py`` stops the build on a macro that is not fixed,
overlaps another, leaves the core, lies off the manufacturing grid, has an orientation that its LEF does not allow or
has a pin off its track. The grids of both levels are given in the specification, section Power. At the top,
``bumps.py`` turns the bump grid into feed points on the M9 straps for the sign-off's IR check.

Placement
~~~~~~~~~

Global placement is timing driven, and ``scan_chains.py`` then stitches the chains of each clock along a serpentine
over vertical strips of the core, removing the cells that tied each scan output low. The placement stage buffers
each output port whose net also feeds logic, repairs design rules, and legalizes. In route-3 and top-2 it repaired
no setup, and its margin only judged its result. In the current script it also gives the SRAM clock pins their
planned arrival (``CLOCK_MACRO_OFFSET``) and repairs setup to its margin.

Clock tree
~~~~~~~~~~

The clock tree stage takes the SRAM clock pins off the clock net, builds the register tree, and gives each SRAM
clock pin a leaf buffer of its own fed from above the nearest free leaf of its clock. At the top, the leaves are
bounded to 12 sinks within 30 um. ``tree_repair.tcl`` then moves each register that the tree builder's clock net
repair left on a buffer of its own more than 30 um away onto the nearest ungated leaf of its clock port, and removes
the repair buffers left without loads; it then splits each upper net whose loads see more than 120
ps at SS on placement estimates (its far tree buffers, in groups by place, move onto new buffers at their centroids)
and each leaf wider than 50 um; signoff-4's top had 182 ps of slew routed at the leaves of one upper net and a leaf
of 19 sinks over 116 um, and a trial on its placed top read no register clock pin over 60 ps at global route (17
before). In the clean build signoff-5 the top's sign-off passes clock slew, electrical slew and port skew with these
steps. ``balance_sinks.tcl`` then
brings the registers behind each clock gate, each SRAM clock pin and, at the top, each slice clock pin (less the
slice's insertion delay from its Liberty view) to the registers' mean arrival, with delay buffers ahead of an early
group; a late gate's clock pin moves one level up the tree, and a late SRAM leaf or slice pin only loses delay buffers
of its own. The global route stage repeats the balancing on
global-route parasitics.

Before any repair, ``scan_order.tcl`` orders the chains again on the built tree. The location stitch of placement
knows nothing of the leaves, so in release 1.0 3,192 of the slice's 4,490 scan links joined two leaves, and 2,741 of
them carried hold cells (*Hold cell census of release 1.0*). The new order takes each clock's scan flops leaf by leaf,
the leaves along the placement's serpentine by their flops' centroid and the flops of a leaf along the same strip
direction, and cuts it into the clock's chains with lengths that differ by at most one flop. A chain whose last flop
is a synchronizer's first stage swaps its last two flops. The chain ports, their buffers and the net that feeds each
chain's first scan input stay, and a buffer that fed only a scan input is removed. The slice's chains then cross a
leaf 330 times.

Setup is then repaired at SS to the stage margin and hold at FF to the stage's hold margins, with the hold cells
alone, in four steps (``repair_hold`` in ``corners.tcl``):

1. Each scan input under its margin gets delay cells of its own, in front of that input only, so that a shift repair
   never delays functional logic. The added delay of each size is measured in front of the input of median slack,
   and each input takes the largest size while its need exceeds that size's delay and then the smallest size that
   covers the rest. Up to six rounds grow the cells of inputs still short.
2. The resizer repairs the functional endpoints. Where the scan inputs have a lower margin, or none at this stage,
   their hold checks are set false in the session while it works and restored after, because the resizer moves every
   load under its margin behind its cell.
3. A scan input that the resizer still placed behind one of its cells beside functional loads is moved back ahead of
   that cell's chain and repaired as in step 1.
4. Every new hold cell is swapped for the smallest size that keeps its paths' hold margin and loses no setup under the
   setup margin, since the resizer inserts only the size with the best delay per area (``HB4xp67``).

The tree stage repairs no scan input. A shift link has no setup path that a hold cell could harm, and the tree's
placement estimate reads hold a few ps low: in a trial the tree placed 734 scan cells at its 14 ps, 590 of them for
inputs that needed under 5 ps, while global route alone, at 13 ps, found 281 scan inputs short in signoff-3
(*Hold cell recovery trials*). In
route-3 and top-2 the SRAM clock pins hung on the nearest existing leaf, and only the slices' clock pins were
balanced, by placement parasitics. The stage stops when the registers' mean arrival at SS exceeds
``CLOCK_LATENCY_TARGET``.

Routing and ECO
~~~~~~~~~~~~~~~

Global route keeps a share of each layer's capacity for pin access, repairs setup and hold on global-route parasitics,
and stops on an antenna violation, since the set-up lists no diode. The kit has no antenna rules, so none has been
found. Detailed routing runs up to 64 iterations and places fill.

The ECO stage works on the routed database with an OpenRCX extraction of it, in two rounds. The first buffers output
ports that still share their net with logic, upsizes or splits each clock buffer whose sinks see more than
``ECO_CLOCK_SLEW`` at SS, repairs slew and capacitance where the level asks for it and repairs setup at SS by sizing
and flavour swaps only. A split keeps each run of chain neighbours on one half of the leaf, so that it adds no skew to
a shift link. The second round, on a new extraction of the first round's routes, repairs hold at FF to
``ECO_HOLD_MARGIN`` in the three steps of the clock tree stage and sizes only its own new cells. Hold comes last
because setup sizing shortens paths, which took the top's hold from +11.2 to +6.4 ps in signoff-2. In both rounds the
extraction is read over placement estimates, so that a net which a repair makes or splits gets an estimate of its own
and not a wire load model (EST-0027). Each round's edits sit between ``global_route -start_incremental`` and
``-end_incremental``, and only the nets whose pins changed, or whose cells are new, resized or moved, lose their
wires before the detailed router runs; every other wire stays. ``extract_parasitics`` rewrites every routed wire as a tree from its driver and drops the router's patches,
which broke the kept wires in the first incremental trials (``checkConnectivity break`` on 4,039 nets, then signal
11), so the stage copies each signal wire before the extraction and puts it back after. The clock root nets lose
their double-spacing rule while the router runs, which otherwise flagged about 200 spacing markers on the kept roots.
A signal net of two pins or more that has no wire, as a resizer's undone trial can leave one, is routed again in
every round, and the stage stops if one is still left before fill (``make unrouted-self-test`` runs the check on
each level's routed database, and on a copy in memory with one net's wire destroyed). Should the incremental route
leave a violation, every signal net is routed again, and the log says so. On the routed
databases of route-3 and top-2 the incremental stage took 871 and 980 s against 2,042 and 5,176 s for the whole
reroute, with 61 and 59 nets routed again and no violation. The stage extracts its own result at the end and prints
its slack and the clock groups' spread.

The final stage renames any net that still carries the name of a port that the ECO moved, writes the database, DEF and
netlists, extracts with OpenRCX and times the result at SS and FF. The GDS merges the kit's cell layouts, and at the
top the slice's GDS. The two SRAM macro types have no layout in the kit and stay empty cells.

Technology set-up
-----------------

``make tech`` runs ``flow/tech/make_tech.py``, which builds ``build/tech/`` from the installed platform at
``$FLOW_HOME`` and only removes or tightens. It expands the lists of ``cells.toml`` into cell names and stops on a name
that the kit's Liberty or LEF lacks. It writes Liberty copies of the kit's SS, TT and FF NLDM libraries that hold the
listed cells only, with everything else in a ``dont_use`` list, and ``cells.tcl`` and ``cells.json`` with the lists
by role. It copies each level's fitted layer RC after checking that it gives every layer from M1 to M9 and gives M8
and M9 the rules' resistance (8.4e-3 and 8.9e-3 kohm/um, which the platform leaves out), and copies ``margins.tcl``
and ``layers.tcl``. All stages source ``tech.tcl``. The set-up reruns when any of its inputs in the kit or the
repository changes, and then all stages of both levels rerun.

.. list-table::
   :header-rows: 1
   :widths: 12 44 10 24

   * - Role
     - Cells
     - Flavours
     - Used by
   * - signal
     - ``INVx1`` to ``INVx13``, ``BUFx2`` to ``BUFx24``, NAND2 and NAND3, NOR2 and NOR3 in x1 and x2, AND2 to
       AND5, OR2 to OR5, XOR2 and XNOR2 in x1 and x2, ``MAJx2``, ``MAJx3``, AOI and OAI in x1, AO and OA in x1
       and x2
     - LVT, RVT, SLVT
     - synthesis (LVT and SLVT), the repairs
   * - tie
     - ``TIEHIx1``, ``TIELOx1``
     - LVT
     - synthesis, floorplan
   * - flops
     - ``DFFHQNx1`` for mapping, ``SDFHx1`` to ``SDFHx4`` as scan flops
     - LVT
     - synthesis, sizing
   * - clock
     - buffers ``BUFx4`` to ``BUFx24``, inverters ``CKINVDCx5p33`` to ``CKINVDCx20``, gates ``ICGx1`` to
       ``ICGx8DC``
     - LVT
     - clock tree (buffers), synthesis (``ICGx1``)
   * - hold
     - ``HB1xp67`` to ``HB4xp67``, ``BUFx2``
     - RVT
     - hold repair, which alone may use the HB cells
   * - physical
     - ``TAPCELL``, ``FILLERxp5``, ``FILLER``, ``DECAPx1`` to ``DECAPx10``
     - LVT, RVT, SLVT
     - taps, fill

The set-up lists 308 cells with a timing view and marks the other 298 of the kit's Liberty cells ``dont_use``.

.. list-table::
   :header-rows: 1
   :widths: 30 50

   * - Left out
     - Reason
   * - the xp and x1p sizes of the gates and inverters (``INVxp33``, ``NAND2xp5``, ``NAND2x1p5``, ``AOI21xp5``
       and the rest), and the complex gates that the kit has only in those sizes (``A2O1A1Ixp33``,
       ``O2A1O1Ixp5``, ``MAJIxp5``, NAND4, NOR4, NAND5, NOR5, AOI31, AOI33, OAI31, OAI33 and the like)
     - Their pins crowd M1 and M2 and their drive is weak at SS. The platform's own flow leaves them out too.
   * - the full adder ``FAx1`` and the half adder ``HAxp5``
     - Multi-output cells, which abc does not map. The half adder is also an xp size.
   * - RVT and SLVT flops, clock buffers, clock inverters and clock gates
     - LVT flops launch about 20 ps sooner than RVT ones at SS (59 against 78 ps from clock to QN), and with LVT
       flops and clock cells neither draws on the SLVT share, which is kept for the repair of critical logic.
   * - ``DFFHQNx2``, ``DFFHQNx3``, ``DFFHQx4``
     - Every flop becomes a scan flop after mapping, and the scan flops come in four sizes.
   * - ``DFFASRHQNx1``
     - The design has no asynchronous set or reset, because no ASAP7 scan flop has one.
   * - the negative-edge flops ``DFFLQN*``, ``DFFLQx4`` and ``SDFL*``
     - Every register of the design takes the rising edge. The only falling-edge element is the latch of the
       clock gate's model, which maps to the kit's ICG.
   * - the latches ``DHL*`` and ``DLL*``
     - The design has no latch, and synthesis stops on one.
   * - LVT and SLVT delay cells
     - RVT delay cells give about a fifth more delay than LVT ones of the same area at FF, so fewer are needed at the
       SRAM inputs.
   * - RVT and SLVT tie cells
     - One flavour serves, since a tie cell has no timing.
   * - ``CKINVDCx11``, ``CKINVDCx14``
     - No reason is recorded. No stage inserts clock inverters, because the tree is built from the listed buffers
       and synthesis does not map to them, so their absence changes nothing here.

The specification, section Technology set-up, gives the same lists. The SLVT share is held to 35% of the cells of each
level by ``make measures``, and was 20.0% in route-3 and 10.6% in top-2. The routing layers by level are in
``layers.tcl``: signals on M2 to M6 in the slice and M2 to M7 at the top, clocks on M4 to M6 and M4 to M7.

Layer RC
--------

The pre-route stages estimate wires with a per-layer R and C (``set_layer_rc``) and with one R and C for unrouted
signal and clock nets (``set_wire_rc``). The first set, ``flow/tech/layer_rc.tcl``, comes from the kit's OpenRCX rules
alone (``flow/tech/rules_rc.py``): R is the rules' value for a minimum-width wire, and C is the total for a wire
between neighbours at minimum spacing on both sides, which is the densest pattern in the rules. Via resistance comes
from the platform.

Each level reads a fitted set of its own, ``flow/rc/layer_rc_LEVEL.tcl``, which the set-up checks and copies as
``build/tech/layer_rc_LEVEL.tcl``. Both sets were fitted to OpenRCX on the routed levels of the clean build signoff-1
(the slice 36,112 nets and 231,096 um of wire, the top 23,282 nets and 280,361 um). R is fitted by least squares of
each net's total, C by least squares of each net's relative error (each net weighted by the inverse of its extracted
C), since a path's delay sums its nets' errors as fractions of each net. A fit of absolute C followed the long nets
and read the top's short key-table nets up to 19% high (*Layer RC refit by relative error*). Layers and vias with less than 2,000 um of
wire or 2,000 vias keep the first set's values, which leaves M1 and M7 to M9 unfitted at both levels (the top routes
1,565 um on M7).

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12

   * - Layer
     - R, slice (kohm/um)
     - C, slice (fF/um)
     - R, top
     - C, top
     - R, first set
     - C, first set
   * - M2
     - 0.02976
     - 0.1660
     - 0.02971
     - 0.1605
     - 0.02971
     - 0.1957
   * - M3
     - 0.03128
     - 0.1539
     - 0.03130
     - 0.1431
     - 0.03129
     - 0.2018
   * - M4
     - 0.01801
     - 0.1507
     - 0.01803
     - 0.1692
     - 0.01804
     - 0.2243
   * - M5
     - 0.01899
     - 0.1397
     - 0.01899
     - 0.1221
     - 0.01899
     - 0.2267
   * - M6
     - 0.01189
     - 0.1479
     - 0.01187
     - 0.2040
     - 0.01188
     - 0.2165
   * - unrouted signal nets
     - 0.05418
     - 0.1535
     - 0.03635
     - 0.1690
     - M2 and M3
     - M2 and M3
   * - unrouted clock nets
     - 0.05065
     - 0.1531
     - 0.05891
     - 0.1571
     - M5
     - M5

R fits the rules to within 0.2% at both levels. C lies 15% to 45% below the first set, because the wires are far
sparser than the densest pattern; the top's M6, which runs beside the spine's straps, is the exception. The fit reads
the total C of all nets 6.6% (slice) and 7.7% (top) under the extraction, since the long nets lie over the fitted
line, so a long net reads optimistic by about that much. The unrouted-net values fold the vias in, which carry 41% to
59% of a net's resistance.

``make correlate-rc RC_LEVEL=LEVEL`` times the worst 1,000 setup paths at SS with the extraction and again with the
level's layer RC on the same routed wires, one path to each endpoint, and fails when fewer than 95% are within 5%.
``make signoff`` runs it on both levels. On signoff-1's routed levels the sets read 99.2% (slice) and 99.1% (top)
within 5%, and on the global routes, which are printed and not judged, 99.5% and 95.9%. In signoff-2, built with
them, they read 99.5% and 98.6% (global routes 99.6% and 99.1%). The estimate from global
routes can miss a pin whose cell the ECO resized across a GCell edge (EST-0026); the check lists such pins beside that
figure and stops on any other warning.

Fitting again
~~~~~~~~~~~~~

A new block takes this block's sets as its first ones, routes once, and fits again on its own routed databases:

1. Build the level to ``6_final``. The final stage's SPEF is the extraction that the fit reads
   (``make extract-rc`` extracts a database that the final stage has not, such as an unfilled one).
2. ``make fit-rc RC_LEVEL=LEVEL RC_LAYER_RC=build/rc/trial.tcl`` measures each net's routed length on each layer
   and its vias (``flow/rc/routed_wires.py``) and fits R by least squares over the nets against their
   extracted totals, and C against each net's relative error (``flow/rc/fit_layer_rc.py``). Without
   ``RC_LAYER_RC`` it writes over the level's file in ``flow/rc``. It prints the residuals: R should fit to well under 1%, and C scatters by 15 to 20% from net to
   net, since coupling depends on the neighbours.
3. ``make correlate-rc RC_LEVEL=LEVEL RC_LAYER_RC=build/rc/trial.tcl`` must pass.
4. Copy the trial file over ``flow/rc/layer_rc_LEVEL.tcl``. The set-up then changes, so all stages of all levels
   rerun, and the stage margins must be checked again.

``make fit-rc-self-test``, ``make correlate-rc-self-test`` and ``make correlate-rc-est-self-test`` show each check
failing on a bad input (an extraction cut in half, the layer RC scaled by 2, and a missing-route warning whose net's
driver is annotated in full). The set-up names the levels whose files it copies
(``LEVELS`` in ``make_tech.py``), so a new level is added there.

Stage margins
-------------

Each pre-route stage subtracts a setup margin from its slack (``repair_timing -setup_margin``), so that it repairs to
what the routed, extracted result will show. The margins are in ``flow/tech/margins.tcl``, one set a level, chosen by
the stage's ``LEVEL``; a level that the file does not name finds no margin and its stages stop. ``make
correlate-margins`` (``scripts/correlate_margins.py``) reads each stage's metrics and the final stage's, and fails
unless each stage's WNS less its margin lies from 0 to 50 ps below the routed, extracted WNS at SS.

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 40

   * - Stage
     - Slice
     - Top
     - What the stage does not see
   * - placement
     - 75 ps
     - 65 ps
     - the clock tree's skew and insertion, the 5% derate on its unshared part, routing detours
   * - clock tree
     - 45 ps
     - 35 ps
     - routing detours and the coupling of crowded nets
   * - global route
     - 40 ps
     - 35 ps
     - the resistance of a large fanout net's routed tree to its far sinks

``margins.tcl`` also sets 120 ps for synthesis and the floorplan, which no stage reads.

How the margins are set
~~~~~~~~~~~~~~~~~~~~~~~

A stage with WNS *w* and margin *m* meets the bar against a routed WNS *r* when *w* - *r* <= *m* <= *w* - *r* + 50.
Placement, the clock tree and global route all repair setup to their margin, so wherever a stage's repair reaches its
margin, *w* is about *m*, its margined WNS about zero, and the bar holds only while *r* lies from 0 to 50 ps. Raising
all margins does not help: the routed WNS rises with them. The margin of the last stage, global route, sets where the
routed WNS lands, since the routed WNS has followed the global route stage's WNS less 3 to 18 ps on the slice and less
0 to 17 ps on the top. The two earlier margins need only cover what the next stage loses: the built tree took about
30 ps from the slice's placement WNS and 36 ps from the top's, and global route moved up to 6 ps against the tree.
So for a new block:

1. Build once with margins of about 75, 45 and 40 ps and read each stage's WNS and the routed WNS
   (``make correlate-margins`` prints them).
2. Set global route's margin so that its WNS less the routed loss lands at 20 to 45 ps, the clock tree's at that
   plus what global route lost, and placement's at that plus what the tree lost.
3. A change of the layer RC moves the stages' reading, so the stage databases of the last build are timed with the
   new set before choosing. ``make stage-wns STAGE_WNS_LEVEL=LEVEL STAGE_WNS_LAYER_RC=build/rc/trial.tcl`` prints
   each stage's setup WNS at SS (``flow/rc/stage_wns.tcl``), with the margins of ``STAGE_WNS_MARGINS`` when it names
   a file under trial, and writes the stage metrics to ``build/stage_wns/LEVEL``, which ``make correlate-margins
   RC_REPORTS=build/stage_wns/LEVEL`` reads.

Since the set-up is an input of all stages, a change of any margin reruns both levels. ``make
correlate-margins-self-test`` shows the check failing on a stage moved 1,000 ps either way and on a missing metrics
file.

Runs behind the margins
~~~~~~~~~~~~~~~~~~~~~~~

The slice's first margins of 90, 60 and 55 ps were fitted on three trial routes with the layer RC then in use
(*Layer RC fit on the routed slice*, section Trial builds): clock tree and global route margins of 40 and 30 ps left
the routed WNS at -9.2 ps and the two stages 9 and 11 ps optimistic, 50 and 45 ps left them 1 and 4 ps optimistic,
and 60 and 55 ps met the bar. The worst paths then ran through one buffer with 80 sinks, whose routed tree the global
routes' estimate missed. Since then the flow gained the clock sink balancing, placement's setup repair and the layer
RC fitted by each net's relative error, and the stages now lose much less to routing.

.. list-table::
   :header-rows: 1
   :widths: 24 14 11 11 11 11 18

   * - Run, level
     - Margins (ps)
     - Placement
     - Clock tree
     - Global route
     - Routed
     - Bar
   * - route-3, slice
     - 90, 60, 55
     - +89.6 ps
     - +61.3 ps
     - +53.3 ps
     - +37.9 ps
     - met, 36.6 to 39.6 ps under
   * - top-2, top
     - 90, 60, 55
     - +20.7 ps
     - +56.1 ps
     - +56.0 ps
     - +39.1 ps
     - missed, placement 108.4 ps under (it repaired nothing)
   * - signoff-1, slice
     - 90, 60, 55
     - +89.6 ps
     - +60.0 ps
     - +61.3 ps
     - +43.3 ps
     - met, 37.1 to 43.8 ps under
   * - signoff-1, top
     - 90, 60, 55
     - +87.1 ps
     - +51.4 ps
     - +60.3 ps
     - +60.9 ps
     - missed, 55.6 to 69.6 ps under
   * - signoff-2 first try, slice
     - 90, 60, 55
     - +88.9 ps
     - +61.4 ps
     - +55.3 ps
     - +52.2 ps
     - missed, 50.8 to 53.3 ps under
   * - signoff-2, slice
     - 75, 45, 40
     - +73.0 ps
     - +45.5 ps
     - +40.8 ps
     - +37.3 ps
     - met, 36.5 to 39.3 ps under
   * - signoff-2, top
     - 65, 35, 35
     - +63.9 ps
     - +31.6 ps
     - +36.0 ps
     - +19.9 ps
     - met, 18.8 to 23.2 ps under

The first try of signoff-2 (commit 474c9dc) was stopped once the slice was routed, since the slice missed the bar
there; signoff-2 then ran from the start with the margins above (commit 84f6603). Read with the layer RC fitted by relative
error (``flow/rc/stage_wns.tcl``), signoff-1's top stage databases give +99.3, +59.9 and +60.4 ps against +87.1,
+51.4 and +60.3 ps with the set they were built with, so that set moves placement and the clock tree about 10 ps up
and leaves global route where it was.

Hold margins
------------

The clock tree and global route stages repair hold at FF to a hold margin beyond the 10 ps of hold uncertainty, and
the ECO repairs the routed database to its own target of 10 ps (``ECO_HOLD_MARGIN``). A stage's margin is the one at
which an endpoint left there lands at 10 ps or more after routing, extraction and flat timing in 95% of cases, for
the scan inputs and the functional endpoints each. ``make
fit-hold-margins`` (``scripts/fit_hold_margins.py``) measures each endpoint's change of hold slack from each stage's
estimate to the routed extraction on one netlist, adds flat timing's loss, and prints the margins for 90, 95 and 99%.
On signoff-2 (*Hold margin fit*) the 95% figures were these, and ``flow/tech/margins.tcl`` takes them rounded up.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 16 16

   * - Level
     - Tree, scan
     - Tree, functional
     - Global route, scan
     - Global route, functional
   * - slice
     - 13.8 ps (none used)
     - 13.7 ps, 14 ps
     - 12.3 ps, 13 ps
     - 14.2 ps, 15 ps
   * - top
     - 13.5 ps (none used)
     - 11.1 ps, 12 ps
     - 12.6 ps, 13 ps
     - 12.4 ps, 13 ps

Before the fit both stages used 15 ps. Flat timing takes almost nothing from hold near the margin, so the figures are
set by the estimates' spread. The 99% figures are 20 ps at the tree and 16 ps at global route, since 1% of the
placement estimates read 8 to 10 ps optimistic. ``make fit-hold-margins-self-test`` shows the fit failing on a missing
file, a cut line and a file of another mode.

``make hold-census`` counts the hold cells of a stage by the endpoints that they serve, the scan links by clock leaf,
and each repaired endpoint's slack with and without its cells (``scripts/hold_census.py``). ``make
hold-census-self-test`` shows it failing on a hold cell without a load and on a missing extraction.

Traps met on this block
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 34 22

   * - Trap
     - What the flow does now
     - Record
   * - Abutted macro stacks left the router two M4 spacing markers at the lowest read data pin of each upper macro.
     - a gap of twenty M4 tracks (0.96 um) between stacked macros
     - *First clock tree and route of the slice*
   * - Filler placement stopped (DPL-0050) because only LVT fill cells were listed, while hold cells are RVT.
     - fill cells of all three flavours
     - *First clock tree and route of the slice*
   * - A clock tree margin of 20 ps was far too small, since setup fell by about 38 ps from the tree to global
       route.
     - margins fitted to the routed result
     - *First clock tree and route of the slice*, *Layer RC fit on the routed slice*
   * - The flow mode timed ``scan_en`` at the functional period, and its tree to over 5,000 scan enables missed by
       111 ps.
     - ``scan_en`` keeps the shift period's budget in the flow mode
     - *Trial placement of both levels*
   * - The RTL ties each ``scan_out`` low, and the stitched chains left that tie cell and buffer driving the port's
       old net, so the netlist drove the output twice.
     - the stitching removes the old drivers
     - *Scan shift simulation of the placed levels*
   * - The last flop of a chain drives both logic and its ``scan_out`` port.
     - a buffer on each such port at placement
     - *Second route of the slice and its first sign-off run*
   * - The detailed router stopped with a segmentation fault (``checkConnectivity break``) on kept wires after an
       incremental global route in the ECO, because the extraction at the stage's start had rewritten every wire.
     - the ECO keeps a copy of the wires across the extraction and routes only the changed nets
     - *Second route of the slice and its first sign-off run*
   * - A net left with a port's name after the ECO was written out as the port, looping its buffer and failing
       equivalence.
     - the final stage renames it
     - *Second route of the slice and its first sign-off run*
   * - A gap of 16.2 um between the log macros, where every west-east net crosses the spine, overflowed global
       route.
     - 32.4 um between them, less capacity held back on the horizontal layers
     - *First route of the top level*
   * - The tree builder hung the log macros on the nearest leaf, which was a ``fabric_clk`` leaf.
     - an SRAM clock pin goes only to its own clock's tree
     - *First route of the top level*
   * - The tree builder balanced the slices' clock pins by insertion delay alone, and their registers landed up to
       60 ps apart.
     - the slices' clock pins are balanced to the top registers' mean less the slice's insertion delay
     - *First route of the top level*
   * - The ECO's setup repair cloned a buffer, which legalization put 250 ps from its loads.
     - setup repair in the ECO only sizes and swaps flavours
     - *First route of the top level*, *Slice with the fitted layer RC*
   * - The top's grid dropped 9.7% at the west end of the spine, where no ``VDD`` row and no ``VSS`` column reached
       the key macros.
     - bumps at 40 um with a row of each rail over the spine, denser M5, M7 and M8
     - *First route of the top level*, *Second route of the top*
   * - Routed slew broke 320 ps on 21 pins that global route parasitics had left within it.
     - the flow mode holds slew to 288 ps, and the top's ECO repairs slew
     - *Second route of the top*
   * - Three clock sinks lay 60 to 85 um from the other 21 of their leaf and broke the 60 ps clock slew limit. The
       tree's legalizer is the likely cause, which was not confirmed.
     - the ECO splits such a leaf
     - *Second route of the top*
   * - The tree builder's clock net repair hung a top port register on a buffer of its own 78 um away, 109.5 ps
       after the port registers' mean at SS, past the port skew limit.
     - the tree stage moves such a register onto its nearest leaf
     - *Clean build signoff-5*
   * - The ECO's hold round left a net with its pins and no wire after the resizer undid its trials, which sign-off
       read as an open without parasitics and a hold miss.
     - each ECO round routes such nets again, and the stage stops if one is left
     - *Clean build signoff-5*
   * - The tree builder's delay buffers, stacked at one point, failed legalization at the top (DPL-0036), and its
       dummy loads stopped it (CTS-0118).
     - a wider legalizer window at the top, and no dummy loads
     - the clock tree script's comments
   * - Yosys read unpacked arrays written in a clocked process as memories, and its threaded clean-up sometimes
       removed their write ports.
     - packed vectors in the RTL
     - *Trial synthesis and the coalescing depth*
   * - OpenSTA passes no clock edge through an ICG whose test enable is held at 1, which left gated registers
       untimed in ``scan_shift``.
     - the case analysis goes on the scan flops' SE pins
     - the specification, section Modes
   * - A driving cell on the clock port counts into every arc of a written timing view and hides about 23 ps of
       hold; an ideal clock with no transition runs the slice's first clock buffer fast and hid 9.4 ps of the top's
       hold into the slice at FF on signoff-3.
     - the views are written with an ideal drive on the clock at the transition that its driving cell gives
     - *Anomaly detector design review*, R10

A new level
-----------

A level is named by its top module, and the files below take that name. The Makefile and the ``.mk`` files name
the two levels of this block (``SLICE``, ``TOP``, ``PNR_SLICE``, ``PNR_TOP``), and ``floorplan.tcl`` sizes a slice
and a row of slices over a spine, so a new block changes those too.

.. list-table::
   :header-rows: 1
   :widths: 30 50

   * - File
     - Holds
   * - ``designs/LEVEL.json``
     - the RTL files in order, clocks, reset and the bench, which synthesis and sign-off both read
   * - ``constraints/LEVEL.sdc``
     - one file with the modes ``func``, ``scan_shift`` and ``flow``, arranged by clock and interface, with the port
       delays referred to the registers' mean arrival. A hardened level gives its clock port a driving cell, whose
       transition the timing views keep with an ideal drive.
   * - ``flow/floorplan/LEVEL.cfg``, ``LEVEL.py``
     - the floorplan settings, and the script that places macros, blockages and pins by query
   * - ``flow/pdn/LEVEL.tcl``
     - the grid
   * - ``flow/place/LEVEL.cfg``, ``flow/cts/LEVEL.cfg``, ``flow/route/LEVEL.cfg``, ``flow/eco/LEVEL.cfg``
     - the settings of each stage
   * - ``flow/tech/layers.tcl``
     - the level's signal and clock layers
   * - ``signoff/LEVEL.toml``, ``signoff/LEVEL.limits.toml``
     - the sign-off configuration and the targets

The settings of each stage, as this block has them:

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 40

   * - Floorplan setting
     - Slice
     - Top
     - Use
   * - ``UTILIZATION``, ``TAP_SHARE``
     - 54, 1
     -
     - core sizing, in percent of the core
   * - ``HOLD_BUFFERS``, ``HOLD_BUFFER_CELL``
     - 3,500, ``BUFx2_ASAP7_75t_R``
     -
     - area allowed for hold repair
   * - ``SOUTH_BAND``, ``PIN_MARGIN``, ``NORTH_MARGIN``
     - 24.8, 0.54, 0.27 um
     -
     - band below the macro stacks, core inset at the pin edge and at the north edge
   * - ``MARGIN``, ``SPINE``, ``ASPECT``, ``CHANNEL``
     -
     - 2.16 um, 48 um, 1.6, 12 um
     - core inset, spine height, die aspect ratio, channel between slices
   * - macro names, ``MACRO_PIN_LAYER``, ``MACRO_HALO``
     - counter and baseline macros, M4, 2.16 um
     - key and log macros, M4, 2.16 um
     - macros to place, the layer whose tracks they are aligned to, keep-out
   * - ``MACRO_GAP``, ``KEY_GAP``, ``LOG_GAP``
     - 0.96 um
     - 21.6, 32.4 um
     - space between stacked macros, and between the macros of each pair at the top
   * - pin layers, ``PIN_PITCH``, ``SOUTH_PIN_PITCH``, ``PIN_LENGTH``
     - M5, 0.192 um, 0.192 um
     - M4 on the sides, M5 south, 0.384 um, 0.192 um
     - pins
   * - ``BUMP_PITCH``, ``BUMP_PAD``, ``BUMP_STRAP_OFFSETS``, ``BUMP_COLUMN_SHIFT``
     -
     - 40, 16, -6.4 to 6.4, 6 um
     - bump grid and the M9 straps under each bump
   * - ``M5_PITCH``, ``M7_PITCH``, ``M8_PITCH``, ``MACRO_M5_PITCH``
     -
     - 5.4, 5.4, 5, 1.35 um
     - strap pitches of the top's grid
   * - ``TAP_DISTANCE``, ``ROW_MIN_WIDTH``, ``TIE_SEPARATION``
     - 25, 14, 0
     - 25, 14, 0
     - taps and ties

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 40

   * - Placement setting
     - Slice
     - Top
     - Use
   * - ``PLACE_DENSITY``, ``PLACE_PADDING``, ``DETAIL_PADDING``
     - 0.62, 1, 0
     - 0.55, 1, 0
     - global placement target density and cell padding in sites
   * - ``PORT_BUFFER``
     - ``BUFx2_ASAP7_75t_L``
     - ``BUFx2_ASAP7_75t_L``
     - buffer for an output port that shares its net with logic
   * - ``SCAN_CHAINS``, ``SCAN_STRIP``
     - chains 0 to 3 on ``core_clk``, 10 um
     - chains 16 to 19 on ``core_clk`` and 20 on ``fabric_clk``, 20 um
     - chain numbers at the top's ports with their clocks, and the strip width of the serpentine
   * - ``SYNC_FIRST_STAGE``
     - ``first_stage_reg``
     - ``first_stage_reg``
     - a chain never ends on a synchronizer's first stage
   * - ``CLOCK_MACRO_OFFSET``
     - 0 ps
     - 0 ps
     - the SRAM clock pins' planned arrival against the registers' mean

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 40

   * - Clock tree setting
     - Slice
     - Top
     - Use
   * - ``CLOCK``, ``CTS_ROOT_BUFFER``
     - ``core_clk``, ``BUFx24_ASAP7_75t_L``
     - ``core_clk``, ``BUFx24_ASAP7_75t_L``
     - the balanced clock and the tree's root buffer
   * - ``CLOCK_LATENCY_TARGET``
     - 350 ps
     - 750 ps
     - the slice's insertion delay target, and at the top a bound on a runaway tree
   * - ``CTS_DELAY_BUFFER``, ``CTS_DELAY_STEP``, ``CTS_BALANCE_ROUNDS``
     - ``BUFx4_ASAP7_75t_L``, 20 ps, 8
     - ``BUFx4_ASAP7_75t_L``, 20 ps, 8
     - delay buffers of the sink balancing
   * - ``CTS_DETAIL_DISPLACEMENT``
     -
     - 200 and 100 um
     - legalizer window after the tree

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 40

   * - Route and ECO setting
     - Slice
     - Top
     - Use
   * - ``GROUTE_ADJUSTMENTS``
     - M2 0.5, M3 0.35, M4 to M6 0.2
     - M2 0.3, M3 0.35, M4 0.1, M5 0.2, M6 0.1, M7 0.2
     - share of each layer's capacity held back from global route
   * - ``DROUTE_END_ITERATION``
     - 64
     - 64
     - detailed route iterations
   * - ``ECO_HOLD_MARGIN``
     - 10 ps
     - 10 ps
     - hold repair at FF on the routed database
   * - ``ECO_CLOCK_SLEW``
     - 60 ps
     - 60 ps
     - clock sink slew at SS above which the ECO upsizes or splits the leaf
   * - ``ECO_REPAIR_DESIGN``, ``ECO_SLEW_MARGIN``
     -
     - 1, 10%
     - slew and capacitance repair on the routed nets

The CI runs the flow through global placement of the slice, ``scripts/check_floorplan.py`` on it, which holds these
settings and the placed design to the floorplan and scan targets, and ``signoff run --early`` on the placed slice and
on the top's netlist. The stages after global placement run only in ``make signoff``.
