# Hand-off views

The hand-off holds the views of both levels of the anomaly detector that chip integration reads: the hardened
`anomaly_slice` and the top level `anomaly_detector`, which places four copies of it. Every view is written from
the level's final database (`6_final.odb` with its extraction and GDS) by `make handoff`, read back, and listed
with its SHA-256 in `manifest.sha256`. The folder holds a subfolder for each level and the logs of every session.

`make handoff` writes into `HANDOFF_DIR` (default `build/handoff`) with `HANDOFF_JOBS` sessions at a time (default
4, one thread each), and names the hand-off `HANDOFF_RUN` (default `git describe --always --dirty`). It reads the
final databases where the flow left them and rebuilds no stage, so the stages must be complete first.

## Files

Each level's folder holds the files below, with `LEVEL` the level's name, `CORNER` one of SS, TT and FF, and
`MODE` one of `func` and `scan_shift`.

| File | Contents | Written by |
|---|---|---|
| `LEVEL.gds` | the routed level; the top's holds the slice's own GDS | the GDS stage, copied |
| `LEVEL.lef` | outline, signal pins, supply pins, obstructions | `write_abstract_lef -bloat_occupied_layers` |
| `LEVEL_CORNER.lib` | timing view at the corner | `write_timing_model`, one session a corner |
| `LEVEL.v` | final netlist without fill, tap and decap cells | `write_verilog -remove_cells` |
| `LEVEL.phys.v` | final netlist with every cell | `write_verilog` |
| `LEVEL_CORNER.spef` | parasitics of the level's own nets | OpenRCX with the kit's rules |
| `LEVEL_MODE_CORNER.sdc` | constraints of the mode as read at the corner | `write_sdc` |
| `LEVEL_scan_chains.json` | scan chains and the shift settings | `flow/handoff/scan_view.py` |

The corners and modes are those that sign-off times: SS (slow), TT (typical) and FF (fast), each in `func` and
`scan_shift`. Note that in the top's GDS the kit cells and via cells that the slice also uses hold every shape
twice, because the stream merges the slice's GDS, which carries the same cells, into the top's. No geometry changes.

## Abstracts

The slice's signal pins are on M5 along its south edge, and the top's on M4 along its west and east edges and on
M5 along its south edge. The slice's supply pins are its M6 straps, which its power grid makes pins. The top's
power grid makes pins only where its straps meet the die edge, so the hand-off session turns each M9 strap of VDD
and VSS into a pin of its rail as well, since the bumps land on these straps. The database is not changed. Every
occupied layer is obstructed over the whole outline, up to M6 in the slice and M9 in the top, whose M8 and M9 carry
power only.

## Timing views

Each view is written in a session of its own with one corner loaded, because with several corners the fast view
takes the slow corner's clock-to-output. The session reads the routed database, its extraction and the flow mode of
the constraints, in which `scan_en` is free, so that both the functional and the shift arcs are in the view. The
clock ports have no driving cell, because `write_timing_model` counts it into every arc. The slice's constraints
leave it out when `sdc_views` is set. The top's constraints have no such switch, so the top's flow-mode constraints
are written out and the driving cells of the clock ports dropped (`logs/anomaly_detector_views.sdc`).

Note that `write_timing_model` sets the constraints' derates aside while it writes, so the views hold no on-chip
variation: the integrating level applies its own derates to the block's arcs. It also writes the supplies as plain
input pins (`VDD`, `VSS`) with no capacitance and no arcs, and the netlists leave them out. The slice's views are
the same files as those in its `abstract` folder, which the top was built and signed off with, and the top's views
are written against them.

## Parasitics

The kit has one set of extraction rules, so sign-off extracts once and uses the same parasitics at every corner.
The hand-off does the same: one OpenRCX extraction of the final database (`define_process_corner -ext_model_index 0`,
`extract_parasitics` with the kit's `rcx_patterns.rules`), written once for each corner. The top's SPEF holds its
own nets only, and each copy of the slice takes the slice's SPEF at its instance path.

## Constraints

The project's SDC files choose their mode by `sdc_mode` or the environment variable `SIGNOFF_MODE`, and count port
budgets from the mean clock arrival at the registers, which `/opt/signoff/sdc.tcl` finds on the routed database.
The hand-off reads them as sign-off does (routed database, extraction, `clock_tree_built` set, one mode and one
corner a session) and writes what was read. The written form differs from the source in these ways:

- It holds one mode, with no branch on the mode and no reference to the sign-off command's SDC procedures.
- Each port delay is written on its own and names the register clock pin whose arrival is the mean at that
  corner (`-reference_pin`), so the files differ between corners.
- In `scan_shift`, the case analysis on the scan flops' SE pins is written pin by pin.
- Propagated clocks are set, and the cell and net derates are written as one derate each way.
- Times are in ps and capacitances in fF, the kit Liberty's units, as in the source. No `set_units` is written.

## Scan chains

`LEVEL_scan_chains.json` gives each chain's index, its `scan_in` and `scan_out` ports, its clock port, its length,
whether it inverts, and its flops in shift order from `scan_in`. A flop inside a slice is named by the slice's
instance and the flop, separated by `/`, and the chain's `segments` list each slice chain that it passes through.
A chain inverts (`inverted`) when it holds an odd number of inversions, counting each flop, since the kit's SDFH
scan flop has only a QN output, and each inverter on the way. Under `shift`, `scan_en` is the value that selects SI
at every scan flop and the test enable of every clock gate, found by tracing the port to those pins, and `clocks`
gives each shift clock with its `scan_shift` period.

## Read-back

`make handoff` fails when a tool fails or reports an error while it writes a view, or when the read-back fails:

- Every view is present and not empty.
- `LEVEL.phys.v` links against the kit's LEF, and at the top against `anomaly_slice.lef`. The level's own LEF has
  the netlist's ports with the same directions, each pin on the outline, a supply pin of each rail on the top
  supply layer, and an obstruction on every routing layer up to the level's top routing layer.
- For each corner and mode, `LEVEL.v` links in OpenSTA against the kit's Liberty, and at the top against
  `anomaly_slice_CORNER.lib`. The level's own Liberty has the netlist's ports with the same directions. The SPEF
  annotates every net that has a load (an input port that nothing reads has no wire), and the written SDC reads
  without a warning. The worst setup and hold slack are printed in the log and not judged.
- The GDS has the level as its only top cell. The top's holds the netlist's number of slice copies, and every cell
  of the slice's GDS with the same instances and shapes.
- The slice's LEF and Liberty are the same as those in its `abstract` folder.

`make handoff-self-test` runs the read-back on a copy of the hand-off whose slice SPEF at SS is cut in half, and on
one whose slice FF Liberty is missing, and passes only when both fail for those reasons.
