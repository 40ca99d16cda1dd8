# Anomaly detector

The per-destination traffic baseline and anomaly detector of a scrubbing ASIC, for one 400GbE port, on the ASAP7 kit
at 1.0 GHz. Every 64-bit descriptor from the parser is looked up in a 512-key table of tracked destination prefixes,
counted in one of four hardened slices, and leaves the east edge ten cycles later marked with the alarm bit of its
prefix and class. At each window tick every slice folds its counters into exponentially weighted baselines, flags
counts whose squared deviation exceeds k-squared times the variance, and logs every change of alarm state for the
host, which reads it over AHB-Lite on its own clock.

![Routed top level (run top-1): four slices in a row on the north side, the spine with its key and log macros on the south side](runs/anomaly_detector_6_final.png)

The design has two levels: the top `anomaly_detector` with its own logic and four copies of the hardened
`anomaly_slice`. The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is [doc/design_review.rst](doc/design_review.rst).

**Status: the slice is signed off (`SIGNOFF PASS`, 28 checks). The top is routed to GDS and its whole `signoff run`
ends `SIGNOFF OPEN`: 28 checks pass, and setup at SS, slew on 39 pins and static IR drop miss. `signoff/pending`
lists each with its cause. RTL freeze is not declared.**

## Targets and measured results

Slice figures are from its whole `signoff run` on the database of run eco-1 ([runs/route_2.rst](runs/route_2.rst)),
with the flow of commit 05a42ff. Top figures are from its whole `signoff run` on run top-1
([runs/top_route_1.rst](runs/top_route_1.rst)), with the flow of commit f841dd5, and from the project's checks on the
same databases. Timing is at SS (0.63 V, 100 C) with 5% OCV, hold also at FF, with parasitics that
sign-off extracts from the routed layout. Every figure on a path that touches an SRAM rests on the typical-only macro
views with a 10% derate, and every power and IR figure on 3 mW a macro, so these are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, slice | 1.0 GHz, setup uncertainty 30 ps, hold 10 ps | setup +22.2 ps, hold +4.8 ps, every mode and corner | slice sign-off, eco-1 |
| core clock, top | 1.0 GHz | setup -74.5 ps at SS on 17 endpoints (ingress to key table), hold +3.1 ps; before its ECO -14.3 ps | top sign-off, top-1 |
| fabric clock | 400 MHz, asynchronous, 75 ps uncertainty | crossings bounded and passing, and the crossing paths keep over 700 ps of their 1 ns bound | top sign-off, top-1 |
| flat timing across the hierarchy | no negative slack in any mode or corner | hold +3.1 ps at worst (FF); setup -74.5 ps at SS, the top's own miss | `make flat-timing`, top-1 |
| throughput | one descriptor per cycle | 1.0 descriptors a cycle over a 50,515-cycle window | bench `+test=workload` |
| descriptor latency | fixed, at most 12 cycles | 10 cycles in all twelve runs, measured by the bench (`make latency`) | slice sign-off bench |
| slice cells | estimate 25,000 (limit 50,000) | 31,263 synthesized | slice sign-off |
| top cells, own logic | estimate 13,000 (limit 26,000) | 15,799 synthesized | top sign-off |
| SLVT share | at most 35% of cells | 20.2% (slice, routed), 10.6% (top, routed) | `make measures` |
| slice utilization | 54% | 55.1% routed, with 3,760 hold cells | slice sign-off |
| outline | wide rectangle, about 1.6:1 | 384.91 x 240.57 um, 1.60:1; slice 86.08 x 188.19 um | floorplan |
| channels between slices | at most 12 um | 11.99 um | `make measures` |
| routing layers | slice M1-M6, top M1-M7, M8-M9 power | slice signals on M2-M6 with supply pins on M6, top signals on M2-M7 with M8-M9 power; sign-off's routing check passes at both | sign-off |
| core skew across the hierarchy | at most 100 ps | 86.4 ps (SS, late), 73.1 ps (SS, early) over all 22,018 flops of both levels | `make flat-timing` |
| static IR drop | 3% per rail (0.5% slice, 2.5% top) | 0.38% slice; 9.7% (VDD) and 9.2% (VSS) at the top, a miss | sign-off |
| layer RC correlation | within 5% on 95% of the worst 1,000 paths | 99.8% with the fitted set on the routed slice; 72.2% with the first set, which this build's stages read | `make correlate-rc` |
| stage margin correlation | no more optimistic than routed, at most 50 ps pessimistic | slice: met, 4.4 to 22.9 ps pessimistic; top: clock tree and global route 11.6 and 13.6 ps optimistic against the routed top before its ECO, a miss | `make correlate-margins` |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels, with reasoned exclusions | sign-off |
| mutants | 85% of 30 and 70% of 20 in control logic | slice 28 of 30 and 18 of 20, top 27 of 30 and 19 of 20 | sign-off |

## What is closed and what is open

Closed:
- Specification, interface document and review table (R1 to R17), and the two Murphi models (`make model`).
- Python reference model with unit tests and generated vectors (`model/`, `tests/cases/`).
- Full-size RTL of both levels: 36 SRAM macros, `COALESCE_DEPTH` 8.
- The self-checking testbench: twelve runs passing on the RTL and on both levels' final netlists (sign-off's gate
  simulation), with 100% line and branch coverage and the mutant bars met at both levels. The survivors and why no bench
  run shows them are in the specification's section Mutants that survive.
- The slice from synthesis to GDS, with its ECO stage, and its whole `signoff run`: `SIGNOFF PASS`, 28 checks
  ([runs/route_2.rst](runs/route_2.rst)).
- The top from synthesis to GDS at full size with the routed slice's views: 0 router markers, DRC, LVS, equivalence,
  gate simulation, the check of levels and the bench passing in sign-off ([runs/top_route_1.rst](runs/top_route_1.rst)).
- Scan: 21 chains stitched by the project's own OpenDB script, and the shift simulation of both routed levels
  (`make scan-flush SCAN_FLUSH_STAGE=6_final`). All 21 chains pass at the final databases of this build.
- The four-state reset simulation (`make reset-x`) and its self-test.
- Flat timing of both levels with every copy of the slice on its own parasitics, in both modes at SS, FF and TT
  (`make flat-timing`), with the core clock skew across the hierarchy; the project's measures (`make measures`) and the
  descriptor latency (`make latency`), each with a self-test that fails on bad inputs.
- The layer RC fit to OpenRCX on the routed slice (`flow/rc/layer_rc_fitted.tcl`, [runs/rc_fit.rst](runs/rc_fit.rst))
  and both correlation scripts.
- Coverage in CI, and `make signoff`, which builds both levels from a clean checkout and runs sign-off and every
  project check.

Open, each with its cause:
- Top setup at SS. The routed top missed by 14.3 ps on the paths from the ingress port registers through the hash to
  the key table's bypass registers. The ECO repaired it against estimated parasitics, but its setup repair cloned a
  buffer that legalization placed away from its loads, and after the full reroute that buffer drives 11 loads over a
  long wire in 250 ps, so the final top misses by 74.5 ps. The next ECO round must keep gate cloning out or place
  clones by their loads.
- Top static IR drop: 9.7% on VDD and 9.2% on VSS against 2.5%, worst at the key macros in the spine's west end, with half of the spine's cell terminals beyond 2.5%. The top's power grid feeds the spine through the M7 straps alone, with no M8 strap or
  VDD bump row over it, and the fix (M8 straps or a bump row over the spine) needs the top rebuilt from its floorplan.
- Stage margins at the top: against the routed top before its ECO (-14.3 ps), the clock tree and global route margins
  are 11.6 and 13.6 ps optimistic, while the slice's stages are 4.4 to 22.9 ps pessimistic, within the bar. The clock
  tree and global route margins need about 15 ps more at the top.
- Layer RC: the fitted set meets the correlation bar on the routed slice (99.8% of the worst 1,000 paths within 5%),
  but the stages of this build read the first set from the kit's rules (72.2%). Using the fitted set changes every
  stage, so it waits for the next full build of both levels. A trial build of the slice with the fitted set met both
  results with margins of 90, 60 and 55 ps at placement, clock tree and global route ([runs/rc_fit.rst](runs/rc_fit.rst)),
  on one scratch build only. M7 is not fitted, since only the top routes on it.
- RTL freeze is not declared, since the top does not sign off yet. The die and core outlines are recorded in the
  specification's section Floorplan.
- The record queue, `COALESCE_DEPTH` 8 and the larger slice outline have had no second review.
- In `sweep_record`, the reserved-count term of `record_active` changes nothing next to `fold_active` (found while
  working on a surviving mutant); it is left as it stands until a review.
- The tree stage's stamp of the slice was renewed by hand three times and the ECO stage's twice, after script changes
  that the slice does not reach ([runs/route_2.rst](runs/route_2.rst)); a clean build reruns every stage.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` is signed off. The
flow also needs OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`. `make model` needs Debian's rumur.

## Build and test

The test command is `bash .ci/run`, which installs what it uses and runs `make ci`: the reference model's unit
tests, the four-state reset simulation and its self-test, the latency check's self-test, the bench, coverage and
mutants at both levels, the flow through global placement of the slice, the floorplan and scan check with its
self-test, and `signoff run --early` at both levels. It ends with a line `N passed, N failed`. The run on a fresh clone with an empty HOME at commit fc4c438 passed all 13 steps in about 11 minutes at 8 threads.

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
