# Anomaly detector

The per-destination traffic baseline and anomaly detector of a scrubbing ASIC, for one 400GbE port, on the ASAP7 kit
at 1.0 GHz. Every 64-bit descriptor from the parser is looked up in a 512-key table of tracked destination prefixes,
counted in one of four hardened slices, and leaves the east edge ten cycles later marked with the alarm bit of its
prefix and class. At each window tick every slice folds its counters into exponentially weighted baselines, flags
counts whose squared deviation exceeds k-squared times the variance, and logs every change of alarm state for the
host, which reads it over AHB-Lite on its own clock.

<img src="runs/anomaly_detector_6_final.png" width="480" alt="Routed top level (run signoff-2): cell and macro outlines with M2, the four slices in a row on the north side, the spine with its placed cells and the key and log macros on the south side">

The design has two levels: the top `anomaly_detector` with its own logic and four copies of the hardened
`anomaly_slice`. The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan is [doc/design_review.rst](doc/design_review.rst), the
notes for chip integration are [doc/integration.rst](doc/integration.rst) and the flow is described in
[doc/flow.rst](doc/flow.rst).

**Release 1.0 is commit 84f6603, and the block is signed off at both levels.** From a fresh
clone of that commit with an empty build folder, `make signoff NUM_THREADS=14 ROUTE_THREADS=14 SIGNOFF_CORES=14`
(run signoff-2) built both levels from synthesis to GDS and ended `17 passed, 0 failed`, with both levels `SIGNOFF
PASS` (slice 29 checks, top 31) and every project check passing. `make handoff` then wrote and read back all 82
hand-off views, and `signoff run --release` ended `SIGNOFF PASS` at both levels. The record is
[runs/signoff_2.rst](runs/signoff_2.rst).

## Targets and measured results

Figures are from the clean build signoff-2 at commit 84f6603 ([runs/signoff_2.rst](runs/signoff_2.rst)). Timing is
at SS (0.63 V, 100 C) with 5% OCV, hold also at FF, with parasitics that sign-off extracts from the routed layout.
Every figure on a path that touches an SRAM rests on the typical-only macro views with a 10% derate, and every power
and IR figure on 3 mW a macro, so these are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, slice | 1.0 GHz, setup uncertainty 30 ps, hold 10 ps | setup +37.3 ps, hold +11.3 ps, every mode and corner; `SIGNOFF PASS` | slice sign-off, signoff-2 |
| core clock, top | 1.0 GHz | setup +19.9 ps, hold +6.4 ps, every mode and corner; `SIGNOFF PASS` | top sign-off, signoff-2 |
| fabric clock | 400 MHz, asynchronous, 75 ps uncertainty | crossings bounded and passing | top sign-off, signoff-2 |
| flat timing across the hierarchy | no negative slack in any mode or corner | setup +19.7 ps (SS), hold +6.4 ps (FF), every driver annotated | `make flat-timing`, signoff-2 |
| core skew across the hierarchy | at most 100 ps | 82.0 ps at worst (SS, late), 69.7 ps early, 81.2 ps late at FF, over all 22,018 flops | `make flat-timing`, signoff-2 |
| throughput | one descriptor per cycle | 1.0 descriptors a cycle over a 50,515-cycle window | bench `+test=workload`, signoff-2 |
| descriptor latency | fixed, at most 12 cycles | 10 cycles, spread 0, in every bench run | top sign-off goals and `make latency`, signoff-2 |
| slice cells | estimate 25,000 (limit 50,000) | 31,263 synthesized | slice sign-off, signoff-2 |
| top cells, own logic | estimate 13,000 (limit 26,000) | 15,799 synthesized | top sign-off, signoff-2 |
| slice utilization | 54% | 55.4% routed | `make measures`, signoff-2 |
| SLVT share | at most 35% of cells | 19.89% (slice), 10.31% (top) | `make measures`, signoff-2 |
| channels between slices | at most 12 um | 11.988 um | `make measures`, signoff-2 |
| outline | frozen at RTL freeze | top 384.912 x 240.57 um (92,598 um2); slice 86.076 x 188.19 um (16,199 um2) | sign-off goals, signoff-2 |
| routing layers | slice M1-M6, top M1-M7, M8-M9 power | sign-off's routing check passes at both | sign-off, signoff-2 |
| static IR drop | 3% per rail (0.5% slice, 2.5% top) | slice 0.38%, top 1.58% | sign-off, signoff-2 |
| power | estimate | slice 64.1 mW, top 294.4 mW | sign-off, signoff-2 |
| layer RC correlation | within 5% on 95% of the worst 1,000 paths | slice 99.5%, top 98.6% on the routed wires | `make correlate-rc-levels`, signoff-2 |
| stage margin correlation | no more optimistic than routed, at most 50 ps pessimistic | slice 36.5 to 39.3 ps, top 18.8 to 23.2 ps pessimistic | `make correlate-margins-levels`, signoff-2 |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels, with reasoned exclusions | sign-off, signoff-2 |
| mutants | 85% of 30 and 70% of 20 in control logic | slice 28 of 30 and 18 of 20, top 27 of 30 and 19 of 20 | sign-off, signoff-2 |

In signoff-2 the scan flush of both routed levels passes for all 21 chains and the four-state reset simulation
passes.

## RTL freeze

RTL freeze is declared at the RTL of commit 2d09021, which every run since was built from. From here an RTL change needs
a reason from a report, a review or a failing test. The outlines are in the table above, the specification's section
Floorplan and the locked limits (die area of each level).

## What is closed and what is open

Closed:
- Specification, interface document and review table (R1 to R17), the two Murphi models (`make model`), the Python
  reference model and its vectors, the full-size RTL (frozen), and the self-checking testbench with 100% line and
  branch coverage and the mutant bars met at both levels.
- One clean `make signoff` at one commit (signoff-2, 84f6603) with both levels `SIGNOFF PASS` and every project check
  passing, `make handoff` and the release runs on its build.
- Core clock skew across the hierarchy: 82.0 ps at worst in signoff-2 (106.9 ps in top-2). The SRAM clock pins have
  leaves of their own, and the registers behind each clock gate, each SRAM clock pin and each slice clock pin are
  balanced to the registers' mean after the tree and again on global-route parasitics
  ([runs/clock_balance.rst](runs/clock_balance.rst)). A tree buffer that the balancing leaves without a load is
  removed, so flat timing's annotation check passes.
- Stage margins of each level (slice 75, 45 and 40 ps, top 65, 35 and 35 ps), derived in the specification's
  section Stage margins from route-3, top-2, signoff-1 and a first try of signoff-2.
- Layer RC of each level fitted to that level's own extraction by each net's relative error
  ([runs/rc_refit.rst](runs/rc_refit.rst)); M7 keeps the rules' values (specification, section Layer RC).
- The ECO stage routes only the nets that it changed ([runs/eco_incremental.rst](runs/eco_incremental.rst)).
- `make handoff` writes the hand-off views of both levels and reads them back (82 files in signoff-2); its self-test
  fails on a cut SPEF and a missing Liberty view.
- Integration notes and the flow document (doc/integration.rst, doc/flow.rst), with the figures of signoff-2.

Open (no row in `signoff/pending`, since no check misses):
- The ECO stage leaves hold under its own 10 ps target: at the top its extraction reads +11.2 ps hold and +14.8 ps
  setup before the ECO and +6.4 and +19.9 ps after it (signoff-2), so its setup sizing took hold down, and sign-off
  reads +6.4 ps. Its repairs of new and resized nets run on wire-load
  estimates (EST-0027 in the stage's log). Sign-off's hold passes at every corner.
- The top's setup WNS is +19.9 ps and its register spread 68.8 ps in signoff-2 (+57.6 and 44.4 ps in signoff-1), the
  price of margins low enough for the correlation bar.
- The estimate from global routes can miss a pin whose cell the ECO resized across a GCell edge (EST-0026, seen once
  in signoff-1, not in signoff-2); the layer RC check lists such a pin beside that leg's figure, which no limit holds.
  The global router itself gave the same miss on a fresh route, so the ECO's guides are not the only cause.
- The fitted layer RC reads the total C of all nets 6.6% (slice) and 7.7% (top) under the extraction, since it fits
  each net's relative error; long nets read optimistic by about that much.
- The M7 layer RC keeps the rules' values, since the top routes only 1,464 um on it.
- In `sweep_record`, the reserved-count term of `record_active` is implied by `fold_active` and changes nothing; it
  stays under RTL freeze.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` is signed off. The
flow also needs OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`. `make model` needs Debian's rumur.

## Build and test

The test command is `bash .ci/run`, which installs what it uses and runs `make ci`: the reference model's unit
tests, the four-state reset simulation and its self-test, the latency check's self-test, the bench, coverage and
mutants at both levels, the flow through global placement of the slice, the floorplan and scan check with its
self-test, and `signoff run --early` at both levels. It ends with a line `N passed, N failed`. The run on a fresh
clone with an empty HOME at commit 775bcb6 passed all 13 steps in about 18 minutes at 8 threads.

| Command | Result |
|---|---|
| `make signoff` | both levels to GDS, `signoff run` on the slice and then the top, and every project check below |
| `make synth-slice`, `make synth-top` | mapped netlists with scan flops and clock gates |
| `make place-slice`, `make place-top` | placed databases, with every earlier stage |
| `make cts-slice`, `groute-slice`, `route-slice`, `eco-slice`, `final-slice`, `gds-slice` | the slice's clock tree, routes, ECO, final views and GDS (the same with `-top`) |
| `make abstract-slice` | the slice's LEF and one Liberty view a corner for the top, from its routed and extracted database |
| `make flat-timing` | both levels' netlists and extracted parasitics in one timer, every mode and corner, with the core clock skew across the hierarchy |
| `make measures` | slice utilization, channels between slices, SLVT share of both levels |
| `make latency` | the descriptor latency that the bench measures |
| `make fit-rc`, `correlate-rc`, `correlate-margins` | the layer RC fit and both correlation results of one level (`RC_LEVEL`); `correlate-rc-levels` and `correlate-margins-levels` run both |
| `make handoff` | the hand-off views of both levels with their read-back (`handoff-self-test` shows it failing) |
| `make scan-flush` | the scan shift simulation of both levels (`SCAN_FLUSH_STAGE=6_final` for the routed ones) |
| `make reset-x` | the four-state reset simulation |
| `make function` | `signoff run --only lock,design,bench,mutants,coverage` at both levels |
| `make model` | both Murphi models |

Each project check has a `-self-test` target that shows it failing on a bad input. Stages rerun only when the
content of their inputs or their command line changes. `NUM_THREADS` pins the thread count of synthesis and the
placement stages (default 4) and `ROUTE_THREADS` that of the stages from the clock tree on (default 8); the detailed
router's result depends on it. Release 1.0 was built with `make signoff NUM_THREADS=14 ROUTE_THREADS=14
SIGNOFF_CORES=14` in about 3 hours, then `make handoff` and `signoff run --release` at both levels.
