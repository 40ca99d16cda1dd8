# Anomaly detector

The per-destination traffic baseline and anomaly detector of a scrubbing ASIC, for one 400GbE port, on the ASAP7 kit
at 1.0 GHz. Every 64-bit descriptor from the parser is looked up in a 512-key table of tracked destination prefixes,
counted in one of four hardened slices, and leaves the east edge ten cycles later marked with the alarm bit of its
prefix and class. At each window tick every slice folds its counters into exponentially weighted baselines, flags
counts whose squared deviation exceeds k-squared times the variance, and logs every change of alarm state for the
host, which reads it over AHB-Lite on its own clock.

![Placed top level: four slices in a row on the north side, the spine on the south side](runs/anomaly_detector_3_place.png)

The design has two levels: the top `anomaly_detector` with its own logic and four copies of the hardened
`anomaly_slice`. The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is [doc/design_review.rst](doc/design_review.rst).

**Status: trial netlist placed at both levels; not signed off.** The slice has been through a first clock tree and
detailed route (run route-1, two router markers, stopped at filler placement); no level has a GDS or a whole
`signoff run` yet.

## Targets and measured results

Figures are from run place-2 of [runs/runs.rst](runs/runs.rst) at commit 2d09021, and from the CI run of the checks at commit 37d6e6f (the bench and mutants, whose sources are the same but for the squarer's packed sums). Timing is
at SS (0.63 V, 100 C) with 5% OCV and 10% on the typical-only SRAM views, from placement parasitics and ideal clocks,
so it is an estimate until the routed, extracted run exists.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock | 1.0 GHz, setup uncertainty 30 ps | WNS +64.3 ps (slice, func), +18.5 ps (top, func), TNS 0 | place-2 |
| placed WNS within 5% of the period | at or above -50 ps in func | +14.3 ps (slice), -31.5 ps (top), after the 50 ps placement margin | place-2 |
| fabric clock | 400 MHz, asynchronous, 75 ps uncertainty | over 670 ps of slack, crossings included | place-2 |
| throughput | one descriptor per cycle | 1.0 descriptors a cycle over a 50,515-cycle window | bench `+test=workload`, CI at 37d6e6f |
| descriptor latency | fixed, at most 12 cycles | 10 cycles, checked on every descriptor of every run | bench, all runs |
| slice cells | estimate 25,000 (limit 50,000) | 31,271 synthesized, 30,927 placed | place-2 |
| top cells, own logic | estimate 13,000 (limit 26,000) | 15,807 synthesized, 16,420 placed | place-2 |
| SLVT share | at most 35% of cells | 28.5% (slice), 19.5% (top), synthesized | place-2 |
| outline | wide rectangle, about 1.6:1 | 384.91 x 240.57 um, 1.60:1 | place-2 |
| slice utilization | 54% | 52% after placement, before the clock tree and hold buffers | place-2 |
| channels between slices | at most 12 um | 11.99 um | place-2 |
| routing layers | slice M1-M6, top M1-M7, M8-M9 power | set in the flow; global route overflow 0 at both levels | place-2 |
| core skew across the hierarchy | at most 100 ps | 96 ps at SS inside the slice alone after its tree; across the hierarchy not measured | route-1 |
| static IR drop | 3% per rail (0.5% slice, 2.5% top) | not measured | |
| layer RC correlation | within 5% on 95% of the worst 1,000 paths | not measured (no routed database yet) | |
| stage margin correlation | no more optimistic than routed, at most 50 ps pessimistic | not measured | |
| mutants | 85% of 30 and 70% of 20 in control logic | slice 27 of 30 and 18 of 20, top 27 of 30 and 19 of 20 | CI at 37d6e6f |

## What is closed and what is open

Closed at this commit:
- Specification, interface document and review table (R1 to R17), with the rules of the two Murphi models
  (`make model`).
- Python reference model with unit tests and generated vectors (`model/`, `tests/cases/`).
- Full-size RTL of both levels: 36 SRAM macros, `COALESCE_DEPTH` 8.
- The self-checking testbench: twelve runs, passing on the RTL, with mutants passing at both levels.
- SDC by level and mode, the technology set-up (cell lists, first layer RC, stage margins), and synthesis.
- Floorplan, power grid, placement, scan stitching and the slice abstract at both levels, under make.
- The four-state reset simulation in Icarus (`make reset-x`): no control output of the top or of any slice is unknown
  after both resets at their minimum length, and its self-test fails on a copy whose displacement clock gates lack the
  reset in their enable.
- The scan shift simulation (`make scan-flush`): all 21 chains of the placed top, the 16 slice chains through the
  slices' placed netlists, shift a walking one and a random sequence at 10 ns with the lengths and inversions that the
  databases give (slice chains of 1,121 to 1,123 flops, top core chains of 1,013 to 1,015, fabric chain of 88), at
  commit a500428; its self-test fails on a swapped and an open SI. It found the scan outputs still driven
  by their RTL tie-offs after stitching, which the stitching script now removes.
- CI through global placement of the slice, with the early sign-off checks of both levels.

Open:
- The slice's route: two M4 spacing markers where the stacked baseline macros abut, and filler placement, which the
  fill cells of every flavour should now pass ([runs/first_route.rst](runs/first_route.rst)). The top's clock tree and
  route, GDS, extraction and the whole `signoff run` at both levels.
- Flat timing across the hierarchy, clock skew, utilization after routing, the SLVT share of the final netlists and
  coverage in CI.
- The fit of the layer RC to OpenRCX extraction and both correlation results.
- The slice and top are 1.25 and 1.22 times their cell estimates, so the slice outline was sized from the netlist
  (86.08 x 188.19 um) and the die from it.
- The flow mode times `scan_en` at the functional period, so the placed top reads -111 ps on the `scan_en` tree in
  that mode. `scan_en` only changes in scan shift (10 ns), so this is a constraint of the flow mode to correct before
  the clock tree stage, not a functional miss.
- Yosys 0.69's threaded clean-up can remove the write ports of an inferred memory (seen with twelve in the flattened
  top). The squarer's sums are packed vectors for that reason. The top still infers four memories; the bench and
  mutants checks, which read the RTL through Yosys, passed in the CI runs at 9e97c81 and 24165bd.
- No whole `signoff run` has been made, so `signoff/pending` does not exist yet; the checks that CI runs pass.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` is signed off. The
flow also needs OpenROAD, Yosys with `read_slang`, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts
at `$FLOW_HOME`. `make model` needs Debian's rumur.

## Build and test

The test command is `bash .ci/run`, which installs what it uses and runs `make ci`: the reference model's unit
tests, the four-state reset simulation and its self-test, the bench and mutants at both levels, the flow through
global placement of the slice, the floorplan and scan check with its self-test, and `signoff run --early` at both
levels. It ends with a line `N passed, N failed`; the run at commit 24165bd passed all 12 steps in 11 minutes at 8
threads.

| Command | Result |
|---|---|
| `make synth-slice`, `make synth-top` | mapped netlists with scan flops and clock gates |
| `make place-slice`, `make place-top` | placed databases, with every earlier stage |
| `make cts-slice`, `make groute-slice`, `make route-slice` | the slice's clock tree, global route and detailed route |
| `make abstract-slice` | the slice's LEF and Liberty views for the top |
| `make pictures` | layout pictures of both placed levels in `runs/` |
| `make function` | `signoff run --only lock,design,bench,mutants` at both levels |
| `make model` | both Murphi models |
| `make scan-flush` | the scan shift simulation of both placed levels (`make scan-flush-self-test` on broken copies) |
| `make reset-x` | the four-state reset simulation (`make reset-x-self-test` shows it failing on a bad copy) |

Stages rerun only when the content of their inputs changes. `NUM_THREADS` pins the thread count (default 4).
