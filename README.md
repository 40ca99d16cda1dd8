# Anomaly detector

The per-destination traffic baseline and anomaly detector of a scrubbing ASIC, for one 400GbE port, on the ASAP7 kit
at 1.0 GHz. Every 64-bit descriptor from the parser is looked up in a 512-key table of tracked destination prefixes,
counted in one of four hardened slices, and leaves the east edge ten cycles later marked with the alarm bit of its
prefix and class. At each window tick every slice folds its counters into exponentially weighted baselines, flags
counts whose squared deviation exceeds k-squared times the variance, and logs every change of alarm state for the
host, which reads it over AHB-Lite on its own clock.

<img src="runs/anomaly_detector_signoff_5.png" width="480" alt="Routed top level (run signoff-5): cell and macro outlines with M2, the four slices in a row on the north side, the spine with its placed cells and the key and log macros on the south side">

The design has two levels: the top `anomaly_detector` with its own logic and four copies of the hardened
`anomaly_slice`. The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan is [doc/design_review.rst](doc/design_review.rst), the
notes for chip integration are [doc/integration.rst](doc/integration.rst) and the flow is described in
[doc/flow.rst](doc/flow.rst).

**Release 1.0 is the build of commit 84f6603, recorded at commit 775bcb6, and the block is signed off at both
levels.** From a fresh clone of that commit with an empty build folder, `make signoff NUM_THREADS=14 ROUTE_THREADS=14
SIGNOFF_CORES=14` (run signoff-2) built both levels from synthesis to GDS and ended `17 passed, 0 failed`, with both
levels `SIGNOFF PASS` (slice 29 checks, top 31) and every project check passing but one: the slice's routed
utilization, 55.4%, misses the one-point target of `make measures`. `make handoff` then wrote and read
back all 82 hand-off views, and `signoff run --release` ended `SIGNOFF PASS` at both levels. The record is
[runs/signoff_2.rst](runs/signoff_2.rst).

**Release 1.1, the hold-fix area recovery, is not recorded yet.** Its flow orders the scan chains again on the built
clock tree, gives scan inputs delay cells of their own, sizes every hold cell to its need, takes each stage's hold
margins from a fit to the routed result, and makes hold the ECO's last edit. Its latest clean build, signoff-5 at
commit f32b60b (the flow of 86e14ee) with the default thread counts ([runs/signoff_5.rst](runs/signoff_5.rst)), ends
`SIGNOFF PASS` at both levels, with no pending row of sign-off's own items. The make of it fails on three project
checks, on two misses whose rows stand in `signoff/pending`: the core clock skew across the hierarchy (136.6 ps
against 100, which fails `make flat-timing` and the good input of `make flat-timing-self-test`) and the top's layer
RC correlation (89.4% against 95%, `make correlate-rc-levels`). The top's power, 295.27 mW, lies 0.87 mW above
release 1.0's, against the target of no rise, a third row there. `make handoff` and the release runs have not run
on it. The earlier builds are in
[runs/signoff_4.rst](runs/signoff_4.rst) and [runs/signoff_3.rst](runs/signoff_3.rst), the trials behind the flow in
[runs/hold_recovery.rst](runs/hold_recovery.rst), and the census of the hold cells in
[runs/hold_census_1_0.rst](runs/hold_census_1_0.rst) and
[runs/hold_census_signoff_3.rst](runs/hold_census_signoff_3.rst).

## Targets and measured results

Figures are from the clean build signoff-2 at commit 84f6603 ([runs/signoff_2.rst](runs/signoff_2.rst)), release 1.0,
and from the clean build signoff-5 at commit f32b60b ([runs/signoff_5.rst](runs/signoff_5.rst)), whose sign-off runs
read the same build folder. Timing is at SS (0.63 V, 100 C) with 5% OCV, hold also at FF, with parasitics that
sign-off extracts from the routed layout. Every figure on a path that touches an SRAM rests on the typical-only macro
views with a 10% derate, and every power and IR figure on 3 mW a macro, so these are estimates.

| Target | Specification | Release 1.0 (signoff-2) | Signoff-5 | Run |
|---|---|---|---|---|
| core clock, slice | 1.0 GHz, setup uncertainty 30 ps, hold 10 ps | setup +37.3 ps, hold +11.3 ps; `SIGNOFF PASS` | setup +33.6 ps, hold +10.0 ps; `SIGNOFF PASS` (28 checks) | slice sign-off |
| core clock, top | 1.0 GHz | setup +19.9 ps, hold +6.4 ps; `SIGNOFF PASS` | setup +27.6 ps, hold +10.3 ps; `SIGNOFF PASS` | top sign-off |
| fabric clock | 400 MHz, asynchronous, 75 ps uncertainty | crossings bounded and passing | passing | top sign-off |
| flat timing across the hierarchy | no negative slack in any mode or corner | setup +19.7 ps (SS), hold +6.4 ps (FF), every driver annotated | setup +27.6 ps (SS), hold +9.8 ps (FF), every driver annotated | `make flat-timing` |
| core skew across the hierarchy | at most 100 ps | 82.0 ps at worst (SS, late) over all 22,018 flops | 136.6 ps late, 121.1 ps early at SS (missed) | `make flat-timing` |
| throughput | one descriptor per cycle | 1.0 descriptors a cycle over a 50,515-cycle window | 1.0 | bench `+test=workload` |
| descriptor latency | fixed, at most 12 cycles | 10 cycles, spread 0 | 10 cycles, spread 0 | sign-off goals, `make latency` |
| slice cells | estimate 25,000 (limit 50,000) | 31,263 synthesized | 31,263 synthesized, 33,624 placed | slice sign-off, `make measures` |
| top cells, own logic | estimate 13,000 (limit 26,000) | 15,799 synthesized | 15,799 synthesized, 19,523 placed | top sign-off, `make measures` |
| slice utilization | 54%, and within one point of it routed | 55.4% routed (missed: 1.4 points over) | 53.69% routed | `make measures` |
| hold cells routed | at most 2,500 a level | slice 4,309, top 4,428 | slice 2,264, top 1,599 | `make hold-census` |
| hold cells shared by a scan input and functional logic | none unless the functional path needs it | slice 1,335, top 1,877 | none at either level | `make hold-census` |
| ECO's own hold target | 10 ps after the ECO | slice +11.3 ps, top +6.4 ps (missed) | slice +10.0 ps, top +10.3 ps | ECO stage |
| power | not above release 1.0 | slice 64.1 mW, top 294.4 mW | slice 64.05 mW, top 295.27 mW (missed by 0.87 mW) | sign-off |
| SLVT share | at most 35% of cells | 19.89% (slice), 10.31% (top) | slice 21.11%, top 11.50% | `make measures` |
| channels between slices | at most 12 um | 11.988 um | 11.988 um | `make measures` |
| outline | frozen at RTL freeze | top 384.912 x 240.57 um; slice 86.076 x 188.19 um | unchanged, goals pass | sign-off goals |
| routing layers | slice M1-M6, top M1-M7, M8-M9 power | sign-off's routing check passes at both | passes | sign-off |
| static IR drop | 3% per rail (0.5% slice, 2.5% top) | slice 0.38%, top 1.58% | slice 0.38%, top 1.58% | sign-off |
| layer RC correlation | within 5% on 95% of the worst 1,000 paths | slice 99.5%, top 98.6% | slice 98.3%, top 89.4% (missed) | `make correlate-rc-levels` |
| stage margin correlation | no more optimistic than routed, at most 50 ps pessimistic | slice 36.5 to 39.3 ps, top 18.8 to 23.2 ps pessimistic | slice 31.7 to 35.7 ps, top 22.6 to 27.5 ps pessimistic | `make correlate-margins-levels` |
| coverage | 90% of lines and branches | 100% at both levels | 100% at both levels | sign-off |
| mutants | 85% of 30 and 70% of 20 in control logic | slice 28 of 30 and 18 of 20, top 27 of 30 and 19 of 20 | slice 28 of 30 and 18 of 20, top 27 of 30 and 19 of 20 | sign-off |

In signoff-2 and signoff-5 the scan flush of both routed levels passes for all 21 chains and the four-state reset
simulation passes.

## RTL freeze

RTL freeze is declared at the RTL of commit 2d09021, which every run since was built from. From here an RTL change needs
a reason from a report, a review or a failing test. The outlines are in the table above, the specification's section
Floorplan and the locked limits (die area of each level).

## What is closed and what is open

Closed:
- Specification, interface document and review table (R1 to R22), the two Murphi models (`make model`), the Python
  reference model and its vectors, the full-size RTL (frozen), and the self-checking testbench with 100% line and
  branch coverage and the mutant bars met at both levels. The testbench and its cases are locked as released.
- A second bench of the top, `tests/log_order_tb.sv`, checks the event log's grant order: all four slices sweep the
  same prefix indices in step, and while each still has records the log must take them in turn (specification,
  section Event log), in two runs, one of which pops records during the sweep. The main bench checks the log per
  slice only, so an arbiter that keeps its priority while it grants (`if (!(|grant))` for `if (|grant)` in
  `top_log`) passed every run of it; the new bench fails on that change at the fourth record. Sign-off runs a second
  bench under coverage and mutants, not under `bench`, and not at a release.
- Release 1.0: one clean `make signoff` at one commit (signoff-2, 84f6603) with both levels `SIGNOFF PASS` and every
  project check passing but the slice's utilization (below), `make handoff` and the release runs on its build.
- Core clock skew across the hierarchy: 82.0 ps at worst in signoff-2 (106.9 ps in top-2)
  ([runs/clock_balance.rst](runs/clock_balance.rst)).
- Stage margins of each level (slice 75, 45 and 40 ps, top 65, 35 and 35 ps), derived in the specification's
  section Stage margins.
- Hold margins of each stage, for scan inputs and functional endpoints each, fitted on signoff-2 (`make
  fit-hold-margins`, [runs/hold_margin_fit.rst](runs/hold_margin_fit.rst)).
- Layer RC of each level fitted to that level's own extraction by each net's relative error
  ([runs/rc_refit.rst](runs/rc_refit.rst)); M7 keeps the rules' values (specification, section Layer RC).
- The hold cell census (`make hold-census`), which fails over 2,500 cells in a level or on a cell shared by a scan
  input and functional logic; the chain rules (balanced lengths, no chain ending on a synchronizer's first stage) in
  the scan flush and in the placement check; a self-test for each, and for the layer RC check's allowance of pins
  without a global route; `make stage-wns` for a layer RC under trial.
- The hold-fix flow of release 1.1 in signoff-5: both levels `SIGNOFF PASS`, 2,264 hold cells routed in the slice
  and 1,599 in the top against 4,309 and 4,428, none shared, 53.69% slice utilization against 55.4%, and the ECO's
  own hold target met at both levels (+10.0 and +10.3 ps).
- The top's clock tree in signoff-5: sign-off passes clock slew, electrical slew and port skew (32.8 ps), and the top's
  registers spread 71.2 ps at SS routed. A register that the tree builder's clock net repair hangs on a buffer of its
  own more than 30 um away moves onto the nearest leaf of its clock port at the tree stage.
- The ECO routes again, in every round, each signal net of two pins or more that has no wire, and stops if one is
  left; in signoff-5 the top's hold round left 14 such nets, two clock nets among them, which it routed again, and
  sign-off read no open net and no net without parasitics. `make unrouted-self-test` runs the check on both routed
  levels and on a copy in memory with one net's wire destroyed.
- `make handoff` writes the hand-off views of both levels and reads them back; its self-test fails on a cut SPEF and a
  missing Liberty view.

Open (the core skew across the hierarchy, the top's layer RC correlation and the top's power stand in
`signoff/pending`):
- Release 1.1 is not recorded; release 1.0 stays the signed-off release. `make handoff` and the release runs have not
  run on signoff-5.
- The make of signoff-5 ended with three project checks failing: `flat-timing` on the core skew across the hierarchy,
  `flat-timing-self-test`, which catches its four bad inputs but fails its good input on that skew, and
  `correlate-rc-levels` on the top (figures in [runs/signoff_5.rst](runs/signoff_5.rst)).
- Core skew across the hierarchy: 136.6 ps late and 121.1 ps early at SS against 100 (signoff-5). The top's own flops
  arrive 652.0 to 728.8 ps late at SS, after every slice flop (592.2 to 675.7 ps), and `u_slice2`'s flops come about
  25 ps before those of the other three slices. Why the top's flops come that late against the slices was not
  analysed.
- The top's layer RC correlation: 89.4% of its worst 1,000 paths within 5% against 95% (signoff-5); the worst path,
  `u_log.staging_slice[1]_reg/D`, reads +59.3% on the routed wires, and `u_log.u_staging_gate/ENA` -39.0% on global
  routes. Not analysed.
- The top's power, 295.27 mW in signoff-5, lies 0.87 mW above release 1.0's 294.4 mW (294.395 mW in signoff-4), against
  the target of no rise. Its cause was not analysed.
- Release 1.0's routed slice utilization, 55.4%, lies 1.4 points from 54% and misses the one-point target.
- The second bench of the top checks the grant order only while all four slices offer records in step: uneven offers,
  the tail of a sweep, dropped records and the log's second window are not checked; it does not predict which slice
  the arbiter grants first after reset, which the specification leaves open; it pops records during a sweep in one
  of its two runs, and only a few; the mean field of its records is always 0; its expected values come from the
  locked bench package's fold and base functions; and none of the drawn mutants is caught by it alone, since the main
  bench catches each of them first. `signoff run --only bench` does not run it.
- The slice's timing views take the clock transition of the slice's driving cell (58.8 ps at SS, 38.7 at TT, 28.1 at
  FF), where the top delivered 46.2, 31.8 and 24.5 ps at the slices' pins in signoff-4, so the views put the slices'
  registers a few picoseconds late; with no transition they had read the top's hold into the slice 9.4 ps better than
  flat timing did (signoff-3).
- Most of the slice's hold cells serve functional paths (1,962 of 2,264 in signoff-5, against 957 in release 1.0),
  since the cells that had served a scan input and its flop's functional loads at once are split. Why so many
  functional paths need hold cells was not analysed.
- The fitted layer RC reads the total C of all nets 6.6% (slice) and 7.7% (top) under the extraction, since it fits
  each net's relative error; long nets read optimistic by about that much.
- The M7 layer RC keeps the rules' values, since the top routes only 1,649 um on it (signoff-5).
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
clone with an empty HOME at commit f32b60b passed all 13 steps in about 14 minutes at 8 threads; the later commits
change documents and the pending list's text only.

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
| `make hold-census` | hold cells by the endpoints that they serve, scan links by clock leaf, repaired endpoints' slack, at any stage (`CENSUS_STAGE`); fails over 2,500 cells a level or on a shared cell |
| `make fit-hold-margins`, `make stage-wns` | the hold margin fit of each stage from a build, and each stage's setup WNS with a layer RC under trial |
| `make unrouted-self-test` | the ECO's check for signal nets without a wire on both routed levels, and on a copy with one net's wire destroyed |
| `make scan-flush` | the scan shift simulation of both levels (`SCAN_FLUSH_STAGE=6_final` for the routed ones) |
| `make reset-x` | the four-state reset simulation |
| `make function` | `signoff run --only lock,design,bench,mutants,coverage` at both levels |
| `make model` | both Murphi models |

Each project check has a `-self-test` target that shows it failing on a bad input. Stages rerun only when the
content of their inputs or their command line changes. `NUM_THREADS` pins the thread count of synthesis and the
placement stages (default 4) and `ROUTE_THREADS` that of the stages from the clock tree on (default 8); the detailed
router's result depends on it. A target that names a stage's database, such as `make pictures`, must be given the build's thread
counts too, or it builds that stage again. Release 1.0 was built with `make signoff NUM_THREADS=14 ROUTE_THREADS=14
SIGNOFF_CORES=14` in about 3 hours, then `make handoff` and `signoff run --release` at both levels.
