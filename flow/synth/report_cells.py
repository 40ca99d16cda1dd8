#!/usr/bin/env python3
"""Cell counts of a synthesized level from yosys stat -json; fails when a flop
is not a scan flop, a cell is not listed, or SLVT is over its share."""

import argparse
import json
import re
import sys


def kind(cell, cells):
    if cell in cells["macros"]:
        return "macro"
    if cell in cells["scan_flops"] or cell in cells["synthesis_flops"]:
        return "flop"
    if cell in cells["clock_gates"]:
        return "clock gate"
    if cell in cells["tie_cells"]:
        return "tie"
    if re.match(r"(BUF|HB)", cell):
        return "buffer"
    if re.match(r"(INV|CKINV)", cell):
        return "inverter"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stat", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    cells = json.load(open(args.cells))
    design = json.load(open(args.stat))["design"]
    counts = dict(design["num_cells_by_type"])
    blocks = {cell: count for cell, count in counts.items() if cell not in cells["area"] and not cell.startswith("$")}
    unknown = [cell for cell in counts if cell not in cells["area"] and cell not in blocks]
    if unknown:
        sys.exit("report_cells: cells that no list names: %s" % " ".join(unknown))

    totals = {}
    areas = {}
    for cell, count in counts.items():
        group = "hardened block" if cell in blocks else kind(cell, cells)
        totals[group] = totals.get(group, 0) + count
        areas[group] = areas.get(group, 0.0) + count * cells["area"].get(cell, 0.0)
    standard = {cell: count for cell, count in counts.items() if cell not in blocks and cell not in cells["macros"]}
    flavours = {}
    for cell, count in standard.items():
        flavours[cells["flavour"][cell]] = flavours.get(cells["flavour"][cell], 0) + count
    standard_total = sum(standard.values())
    slvt_pct = 100.0 * flavours.get("SLVT", 0) / standard_total if standard_total else 0.0
    logic_cells = sum(standard.values()) - totals.get("buffer", 0) - totals.get("tie", 0)

    lines = ["%s: synthesized netlist, cells at SS" % args.level, ""]
    lines.append("| group | cells | area um2 |")
    lines.append("|---|---|---|")
    for group in ("flop", "clock gate", "logic", "inverter", "buffer", "tie", "macro", "hardened block"):
        if group in totals:
            area = "%.1f" % areas[group] if group != "hardened block" else "-"
            lines.append("| %s | %d | %s |" % (group, totals[group], area))
    standard_area = sum(count * cells["area"][cell] for cell, count in standard.items())
    lines.append("| standard cells | %d | %.1f |" % (standard_total, standard_area))
    lines.append("")
    lines.append("logic cells (buffers and ties aside): %d" % logic_cells)
    lines.append("flavours: %s" % ", ".join("%s %d (%.1f%%)" % (flavour, count, 100.0 * count / standard_total)
                                           for flavour, count in sorted(flavours.items())))
    lines.append("")
    lines.append("| cell | count |")
    lines.append("|---|---|")
    for cell, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
        lines.append("| %s | %d |" % (cell, count))
    print("\n".join(lines))

    json.dump({"level": args.level, "cells": sum(counts.values()), "standard_cells": standard_total,
               "logic_cells": logic_cells, "standard_cell_area_um2": round(standard_area, 2),
               "groups": totals, "flavours": flavours, "slvt_pct": round(slvt_pct, 2), "by_type": counts},
              open(args.json, "w"), indent=1)

    failed = []
    plain = [cell for cell in counts if cell in cells["synthesis_flops"]]
    if plain:
        failed.append("flops without scan: %s" % " ".join(plain))
    if slvt_pct > cells["slvt_limit_pct"]:
        failed.append("SLVT holds %.1f%% of the cells, over the limit of %s%%" % (slvt_pct, cells["slvt_limit_pct"]))
    if failed:
        sys.exit("report_cells: " + "; ".join(failed))


if __name__ == "__main__":
    main()
