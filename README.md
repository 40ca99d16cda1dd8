# Anomaly detector

The per-destination traffic baseline and anomaly detector of a scrubbing ASIC, for one 400GbE port, on the ASAP7 kit
at 1.0 GHz. Every 64-bit descriptor from the parser is looked up in a 512-key table of tracked destination prefixes,
counted in one of four hardened slices, and leaves the east edge ten cycles later marked with the alarm bit of its
prefix and class. At each window tick every slice folds its counters into exponentially weighted baselines, flags
counts whose squared deviation exceeds k-squared times the variance, and logs every change of alarm state for the
host, which reads it over AHB-Lite on its own clock.

![Routed top level (run top-2): four slices in a row on the north side under the M7 straps, the spine with its key and log macros on the south side](runs/anomaly_detector_6_final.png)

The design has two levels: the top `anomaly_detector` with its own logic and four copies of the hardened
`anomaly_slice`. The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is [doc/design_review.rst](doc/design_review.rst).

**Status: both levels are signed off (`SIGNOFF PASS` on their whole `signoff run`), and RTL freeze is declared. Two
project results miss: the core clock skew across the hierarchy (106.9 ps against 100) and the top's placement stage
margin (108.4 ps pessimistic against 50).**

## Targets and measured results

Slice figures are from its whole `signoff run` on run route-3 ([runs/route_3.rst](runs/route_3.rst)), with the flow
of commit 0ee12c8. Top figures are from its whole `signoff run` on run top-2
([runs/top_route_2.rst](runs/top_route_2.rst)), with the flow of commit 8db43e5 and the slice of route-3, and the
project's checks ran on the same databases at commit 06589a7 (the layer RC check again at 20ab77a, with the same
figures). Timing is at SS (0.63 V, 100 C) with 5% OCV, hold
also at FF, with parasitics that sign-off extracts from the routed layout. Every figure on a path that touches an SRAM
rests on the typical-only macro views with a 10% derate, and every power and IR figure on 3 mW a macro, so these are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, slice | 1.0 GHz, setup uncertainty 30 ps, hold 10 ps | setup +37.9 ps, hold +3.1 ps, every mode and corner | slice sign-off, route-3 |
| core clock, top | 1.0 GHz | setup +39.1 ps, hold +4.3 ps, every mode and corner | top sign-off, top-2 |
| fabric clock | 400 MHz, asynchronous, 75 ps uncertainty | crossings bounded and passing | top sign-off, top-2 |
| flat timing across the hierarchy | no negative slack in any mode or corner | setup +39.1 ps (SS), hold +3.1 ps (FF, inside a slice) | `make flat-timing`, top-2 |
| throughput | one descriptor per cycle | 1.0 descriptors a cycle over a 50,515-cycle window | bench `+test=workload` |
| descriptor latency | fixed, at most 12 cycles | 10 cycles in every bench run, measured by the bench | `make latency`, top-2 sign-off bench |
| slice cells | estimate 25,000 (limit 50,000) | 31,263 synthesized | slice sign-off |
| top cells, own logic | estimate 13,000 (limit 26,000) | 15,799 synthesized | top sign-off |
| SLVT share | at most 35% of cells | 20.0% (slice, routed), 10.6% (top, routed) | `make measures` |
| slice utilization | 54% | 55.3% routed, with 4,146 hold cells | `make measures`, slice sign-off |
| outline | wide rectangle, about 1.6:1 | top 384.912 x 240.57 um (core 380.592 x 236.25 um), 1.60:1; slice 86.076 x 188.19 um (core 86.076 x 187.38 um) | floorplan |
| channels between slices | at most 12 um | 11.988 um | `make measures` |
| routing layers | slice M1-M6, top M1-M7, M8-M9 power | slice signals on M2-M6 with supply pins on M6, top signals on M2-M7 with M8-M9 power; sign-off's routing check passes at both | sign-off |
| core skew across the hierarchy | at most 100 ps | 106.9 ps (SS, late), 99.6 ps (SS, early) over all 22,018 flops of both levels, a miss | `make flat-timing`, top-2 |
| static IR drop | 3% per rail (0.5% slice, 2.5% top) | slice 0.38% (VDD), 0.37% (VSS); top 1.58% (VDD), 1.45% (VSS) | sign-off |
| layer RC correlation | within 5% on 95% of the worst 1,000 paths | 97.2% on the routed slice, 98.3% on the routed top, with the fitted set that the stages read | `make correlate-rc` |
| stage margin correlation | no more optimistic than routed, at most 50 ps pessimistic | slice: met, 36.6 to 39.6 ps pessimistic; top: clock tree and global route 43.1 and 38.1 ps pessimistic, placement 108.4 ps, a miss | `make correlate-margins` |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels, with reasoned exclusions | sign-off |
| mutants | 85% of 30 and 70% of 20 in control logic | slice 28 of 30 and 18 of 20, top 27 of 30 and 19 of 20 | sign-off |

## RTL freeze

RTL freeze is declared at the RTL of commit 2d09021, which both signed-off levels were built from. No run of route-3
or top-2 calls for an RTL change: the two open results are in the clock tree and the stage margins. From here an RTL
change needs a reason from a report, a review or a failing test. The die and core outlines of both levels are in the
table above and in the specification's section Floorplan; they are not in the limits files, which are locked.

## What is closed and what is open

Closed:
- Specification, interface document and review table (R1 to R17) with a second reading of the record queue, the
  coalescing depth and the slice outline, and the two Murphi models (`make model`).
- Python reference model with unit tests and generated vectors (`model/`, `tests/cases/`).
- Full-size RTL of both levels: 36 SRAM macros, `COALESCE_DEPTH` 8, frozen.
- The self-checking testbench: twelve runs passing on the RTL and on both levels' final netlists (sign-off's gate
  simulation), with 100% line and branch coverage and the mutant bars met at both levels. The survivors and why no bench
  run shows them are in the specification's section Mutants that survive.
- The slice from synthesis to GDS with the fitted layer RC, and its whole `signoff run`: `SIGNOFF PASS`
  ([runs/route_3.rst](runs/route_3.rst)).
- The top from synthesis to GDS with the rebuilt power grid (static IR drop from 9.7% to 1.58%), and its whole
  `signoff run`: `SIGNOFF PASS`, 30 checks ([runs/top_route_2.rst](runs/top_route_2.rst)).
- Scan: 21 chains stitched by the project's own OpenDB script, and the shift simulation of both routed levels
  (`make scan-flush SCAN_FLUSH_STAGE=6_final`): all 21 chains pass.
- The four-state reset simulation (`make reset-x`) and its self-test.
- Flat timing of both levels with every copy of the slice on its own parasitics, in both modes at SS, FF and TT
  (`make flat-timing`); the project's measures (`make measures`) and the descriptor latency (`make latency`), each
  with a self-test that fails on bad inputs.
- The layer RC fitted to OpenRCX on the routed slice, read by every pre-route stage, and both correlation scripts
  ([runs/rc_fit.rst](runs/rc_fit.rst)); the layer RC result is met at both levels.
- Coverage in CI, and `make signoff`, which builds both levels from a clean checkout and runs sign-off and every
  project check.

Open, each with its cause:
- Core clock skew across the hierarchy: 106.9 ps late at SS against 100 (99.6 ps early). The top's latest flop,
  `u_ingress.port_valid_reg`, sits on the tree leaf that also clocks key macro 1's read port, which the flow hangs on
  an existing leaf after the tree is built, and the slices' clock pins came out 20 to 27 ps apart because the tree
  placed their delay buffers by placement parasitics. The fix is in the top's clock tree stage (the SRAM clock pins on
  leaves of their own, and the slices' clock pins balanced again on routed parasitics), so it needs the top routed again.
- Stage margins at the top: the levels share the margins, and the top's placement, which no repair brings to its
  margin, reads 20.7 ps, 108.4 ps more pessimistic than its routed WNS with the 90 ps margin. The clock tree and global
  route stages meet the bar at both levels. Margins for each level change the technology set-up and so rerun every
  stage of both levels.
- Layer RC: M7 keeps the rules' values. A fit over both routed levels (`make fit-rc RC_FIT_LEVELS="anomaly_slice
  anomaly_detector"` into a scratch file) found 1,537 um of M7 in the top, too little to fit, and a top M6 capacitance
  of 0.218 fF/um against the slice's 0.168, from the top's denser M6; the stages keep the slice's fit, which meets the
  layer RC bar at both levels.
- In `sweep_record`, the reserved-count term of `record_active` is implied by `fold_active` and changes nothing; it
  stays, since RTL is frozen and it costs a few gates.
- The ECO stage routes every signal net again when it changes a cell, which took 34 minutes on the slice and 86 on the
  top; an incremental route was not made to work.
- Hold inside the slice is +3.1 ps, and flat timing reads the same figure, so the 4 to 6 ps by which other blocks lost
  hold in flat timing was not seen here; the slice keeps no margin for it.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` is signed off. The
flow also needs OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`. `make model` needs Debian's rumur.

## Build and test

The test command is `bash .ci/run`, which installs what it uses and runs `make ci`: the reference model's unit
tests, the four-state reset simulation and its self-test, the latency check's self-test, the bench, coverage and
mutants at both levels, the flow through global placement of the slice, the floorplan and scan check with its
self-test, and `signoff run --early` at both levels. It ends with a line `N passed, N failed`. The run on a fresh
clone with an empty HOME at commit 20ab77a passed all 13 steps in about 15 minutes at 8 threads.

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
| `make fit-rc`, `correlate-rc`, `correlate-margins` | the layer RC fit and both correlation results |
| `make scan-flush` | the scan shift simulation of both levels (`SCAN_FLUSH_STAGE=6_final` for the routed ones) |
| `make reset-x` | the four-state reset simulation |
| `make function` | `signoff run --only lock,design,bench,mutants,coverage` at both levels |
| `make model` | both Murphi models |

Each project check has a `-self-test` target that shows it failing on a bad input. Stages rerun only when the
content of their inputs changes. `NUM_THREADS` pins the thread count of the placement stages (default 4; the runs
here used 8), and the routing stages always run at 6.
