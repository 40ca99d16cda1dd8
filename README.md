# Anomaly detector

The per-destination traffic baseline and anomaly detector of a scrubbing ASIC, for one 400GbE port, on the ASAP7 kit
at 1.0 GHz. Every 64-bit descriptor from the parser is looked up in a 512-key table of tracked destination prefixes,
counted in one of four hardened slices, and leaves the east edge ten cycles later marked with the alarm bit of its
prefix and class. At each window tick every slice folds its counters into exponentially weighted baselines, flags
counts whose squared deviation exceeds k-squared times the variance, and logs every change of alarm state for the
host, which reads it over AHB-Lite on its own clock.

![Routed top level (run signoff-1): cell and macro outlines with M2, the four slices in a row on the north side, the spine with its placed cells and the key and log macros on the south side](runs/anomaly_detector_6_final.png)

The design has two levels: the top `anomaly_detector` with its own logic and four copies of the hardened
`anomaly_slice`. The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan is [doc/design_review.rst](doc/design_review.rst), the
notes for chip integration are [doc/integration.rst](doc/integration.rst) and the flow is described in
[doc/flow.rst](doc/flow.rst).

**Status: both levels end `SIGNOFF PASS` in the clean build signoff-1 (slice 29 checks, top 31), and the core skew
across the hierarchy now passes (71.2 ps against 100). The block is not done: three project checks miss, flat
timing's annotation check (one load-less clock buffer), the top's stage margins (55.6 to 69.6 ps pessimistic against
50) and the top's layer RC check (stopped by a warning). RTL freeze stands.**

## Targets and measured results

Figures are from the clean build signoff-1 ([runs/signoff_1.rst](runs/signoff_1.rst)): `make signoff` from a fresh
clone of commit 72abaa1 with an empty build folder, with the two generated files of commits bc32c95 and 5d7049b
pulled in before sign-off. The sign-off runs and project checks quoted here ran on that build folder at those commits.
Timing is at SS (0.63 V, 100 C) with 5% OCV, hold also at FF, with parasitics that sign-off extracts from the routed
layout. Every figure on a path that touches an SRAM rests on the typical-only macro views with a 10% derate, and every
power and IR figure on 3 mW a macro, so these are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, slice | 1.0 GHz, setup uncertainty 30 ps, hold 10 ps | setup +43.3 ps, hold +10.7 ps, every mode and corner; `SIGNOFF PASS` | slice sign-off, signoff-1 |
| core clock, top | 1.0 GHz | setup +57.6 ps, hold +10.2 ps, every mode and corner; `SIGNOFF PASS` | top sign-off, signoff-1 |
| fabric clock | 400 MHz, asynchronous, 75 ps uncertainty | crossings bounded and passing | top sign-off, signoff-1 |
| flat timing across the hierarchy | no negative slack in any mode or corner | setup +46.7 ps (SS), hold +10.2 ps (FF); the check fails on one load-less clock buffer | `make flat-timing`, signoff-1 |
| core skew across the hierarchy | at most 100 ps | 71.2 ps at worst (FF, late); 61.8 ps late and 54.0 ps early at SS, over all 22,018 flops | `make flat-timing`, signoff-1 |
| throughput | one descriptor per cycle | 1.0 descriptors a cycle over a 50,515-cycle window | bench `+test=workload` |
| descriptor latency | fixed, at most 12 cycles | 10 cycles, spread 0, in every bench run | top sign-off goals, signoff-1 |
| slice cells | estimate 25,000 (limit 50,000) | 31,263 synthesized | slice sign-off |
| top cells, own logic | estimate 13,000 (limit 26,000) | 15,799 synthesized | top sign-off |
| slice utilization | 54% | 55.3% routed | `make measures`, signoff-1 |
| SLVT share | at most 35% of cells | 20.06% (slice), 10.49% (top) | `make measures`, signoff-1 |
| channels between slices | at most 12 um | 11.988 um | `make measures`, signoff-1 |
| outline | frozen at RTL freeze | top 384.912 x 240.57 um (92,598 um2); slice 86.076 x 188.19 um (16,199 um2) | sign-off goals, signoff-1 |
| routing layers | slice M1-M6, top M1-M7, M8-M9 power | sign-off's routing check passes at both | sign-off, signoff-1 |
| static IR drop | 3% per rail (0.5% slice, 2.5% top) | slice 0.38%, top 1.58% | sign-off, signoff-1 |
| power | estimate | slice 64.1 mW, top 294.7 mW | sign-off, signoff-1 |
| layer RC correlation | within 5% on 95% of the worst 1,000 paths | slice 99.8% with its own fit; top: the check stopped on a warning of its global-route estimate | `make correlate-rc`, signoff-1 |
| stage margin correlation | no more optimistic than routed, at most 50 ps pessimistic | slice met, 37.1 to 43.8 ps; top missed, 55.6 to 69.6 ps | `make correlate-margins`, signoff-1 |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels, with reasoned exclusions | sign-off |
| mutants | 85% of 30 and 70% of 20 in control logic | slice 28 of 30 and 18 of 20, top 27 of 30 and 19 of 20 | sign-off |

On signoff-1, `make measures` passes (slice utilization 55.28%, channels 11.988 um, SLVT 20.06% of the slice's cells
and 10.49% of the top's, against 35%), `make latency` passes (10 cycles in every bench log of the top's sign-off run),
the scan flush of both routed levels passes for all 21 chains, and the four-state reset simulation passes. `make
handoff` wrote and read back all 82 views of signoff-1 in 262 s.

## RTL freeze

RTL freeze is declared at the RTL of commit 2d09021, which every run since was built from. From here an RTL change needs
a reason from a report, a review or a failing test. The outlines are in the table above, the specification's section
Floorplan and the locked limits (die area of each level).

## What is closed and what is open

Closed:
- Specification, interface document and review table (R1 to R17), the two Murphi models (`make model`), the Python
  reference model and its vectors, the full-size RTL (frozen), and the self-checking testbench with 100% line and
  branch coverage and the mutant bars met at both levels.
- Core clock skew across the hierarchy: 71.2 ps at worst in signoff-1, from 106.9 ps in top-2. The SRAM clock pins
  have leaves of their own, and the registers behind each clock gate, each SRAM clock pin and each slice clock pin are
  balanced to the registers' mean after the tree and again on global-route parasitics
  ([runs/clock_balance.rst](runs/clock_balance.rst)). The clock tree, global route, ECO and final stages report each
  group's spread.
- Placement repairs setup to its margin; the top's placement endpoints beside their routed slack are in
  [runs/top_placement_margin.rst](runs/top_placement_margin.rst).
- Each level's stages read a layer RC fitted to that level's own extraction; M7 keeps the rules' values (specification,
  section Layer RC).
- The ECO stage routes only the nets that it changed: 871 s against 2,042 s on route-3's slice and 980 s against
  5,176 s on top-2's top, no violations ([runs/eco_incremental.rst](runs/eco_incremental.rst)).
- `make handoff` writes the hand-off views of both levels and reads them back; it passed on signoff-1 (82 files), and
  its self-test fails on a cut SPEF and a missing Liberty view.
- Integration notes and the flow document (doc/integration.rst, doc/flow.rst), with figures of route-3 and top-2.
- Both levels in the clean build signoff-1: `SIGNOFF PASS` (slice 29 checks, top 31), setup +43.3 and +57.6 ps, hold
  +10.7 and +10.2 ps; the scan flush, the four-state reset simulation, the measures and the latency pass; the slice
  meets both correlation results.

Open, each with its cause (and a row in `signoff/pending`):
- Flat timing's annotation check fails on `delaybuf_8_core_clk`, a tree buffer that the global-route balancing left
  without a load when it moved a clock gate's pin up past it. Its self-test catches all four bad inputs but fails on
  the same buffer in its good input. The make of signoff-1 ended `13 passed, 4 failed` (these two and both
  correlation targets, by the top). `flow/cts/balance_sinks.tcl` now removes such a buffer;
  no build has run with it yet.
- The top's stage margins: 55.6 to 69.6 ps pessimistic against 50. The balanced clocks raised the top's routed WNS to
  +60.9 ps while the shared margins still repair to the old level. Margins of about 70, 40 and 35 ps for the top are
  the next attempt (the second was signoff-1, the first top-2).
- The top's layer RC check stops on EST-0026: the stored guides of one clock-tree-stage hold buffer's net do not reach
  its pin, likely from the ECO's incremental global route.
- The ECO stage leaves hold under its own 10 ps target where it splits a clock leaf (+4.8 ps on route-3's slice in
  the trial); in signoff-1 both levels ended at +10.7 and +10.2 ps.
- Hold inside the slice is +10.7 ps in signoff-1, and flat timing reads +10.2 ps over both levels; no loss between
  the slice alone and flat timing larger than 0.5 ps was measured.
- The M7 layer RC keeps the rules' values, since the top routes only 1,566 um on it.
- In `sweep_record`, the reserved-count term of `record_active` is implied by `fold_active` and changes nothing; it
  stays under RTL freeze.
- Release 1.0 (`signoff run --release` at both levels on a final build) has not been made.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` is signed off. The
flow also needs OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`. `make model` needs Debian's rumur.

## Build and test

The test command is `bash .ci/run`, which installs what it uses and runs `make ci`: the reference model's unit
tests, the four-state reset simulation and its self-test, the latency check's self-test, the bench, coverage and
mutants at both levels, the flow through global placement of the slice, the floorplan and scan check with its
self-test, and `signoff run --early` at both levels. It ends with a line `N passed, N failed`. The run on a fresh
clone with an empty HOME at commit b348f0b passed all 13 steps in about 15 minutes at 8 threads.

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
content of their inputs changes. `NUM_THREADS` pins the thread count of the placement stages (default 4; the runs
here used 8), and the routing stages always run at 8.
