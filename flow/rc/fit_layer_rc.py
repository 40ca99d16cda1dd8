#!/usr/bin/env python3
"""Fit per-layer R and C to OpenRCX extraction of routed databases, and write the layer RC file."""

import argparse
import csv
import os
import re
import sys

import numpy

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "tech"))
import rules_rc  # noqa: E402

LAYERS = ["M%d" % index for index in range(1, 10)]
VIAS = ["V%d" % index for index in range(1, 9)]

# a layer or via with less routed wire than this keeps its value from the rules
MIN_LENGTH_UM = 2000.0
MIN_VIAS = 2000

# nets shorter than this are left out of the residual figures, not of the fit
RESIDUAL_LENGTH_UM = 5.0


HEADER = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER", "*DELIMITER",
          "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")


def read_spef(path):
    """Total R in kohm and total C in fF of every net, ground and coupling."""
    names = {}
    nets = {}
    section = "header"
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("*NAME_MAP", "*PORTS") and len(words) == 1 and section in ("header", "*NAME_MAP"):
                section = words[0]
                continue
            if words[0] == "*D_NET" and len(words) == 3 and section in ("*NAME_MAP", "*PORTS", None):
                name = names.get(words[1], words[1]).replace("\\", "")
                net = nets[name] = [0.0, float(words[2]) * 1000]
                section = "*D_NET"
                continue
            if words[0] in ("*CONN", "*CAP", "*RES") and len(words) == 1 and section in ("*D_NET", "*CONN", "*CAP"):
                section = words[0]
                continue
            if words[0] == "*END" and section in ("*CAP", "*RES"):
                section = None
                continue
            if section == "header" and words[0] in HEADER:
                continue
            if section == "*NAME_MAP" and len(words) == 2 and words[0].startswith("*"):
                names[words[0]] = words[1]
                continue
            if section == "*PORTS" and len(words) == 2 and words[1] in ("I", "O", "B"):
                continue
            if section == "*CONN" and words[0] in ("*I", "*P") and len(words) >= 3:
                continue
            if section == "*CAP" and len(words) in (3, 4):
                continue
            if section == "*RES" and len(words) == 4:
                net[0] += float(words[3]) / 1000
                continue
            sys.exit("fit_layer_rc: %s:%d: cannot read %r" % (path, number, line.strip()))
    if section is not None or not nets:
        sys.exit("fit_layer_rc: %s ends inside a section or has no nets" % path)
    return nets


def read_lengths(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or any(name not in rows[0] for name in LAYERS + VIAS):
        sys.exit("fit_layer_rc: %s has no column for every layer and via" % path)
    return rows


def first_set(rules, platform_rc):
    tables = rules_rc.read_tables(rules)
    layers = {}
    for index in range(1, 10):
        resistance = tables["%d RESOVER 0" % index][0][3]
        capacitance = 1000 * rules_rc.total_capacitance(tables[rules_rc.pattern(index)], rules_rc.SPACING[index])
        layers["M%d" % index] = (resistance, capacitance)
    vias = dict((via, float(value)) for via, value in re.findall(r"^set_layer_rc -via (V\d) -resistance (\S+)", open(platform_rc).read(), re.M))
    if sorted(vias) != VIAS:
        sys.exit("fit_layer_rc: %s does not give every via a resistance" % platform_rc)
    return layers, vias


def solve(matrix, target, columns, name):
    values, _, rank, _ = numpy.linalg.lstsq(matrix, target, rcond=None)
    if rank < len(columns):
        sys.exit("fit_layer_rc: the %s fit is singular over %s" % (name, " ".join(columns)))
    bad = [column for column, value in zip(columns, values) if value <= 0]
    if bad:
        sys.exit("fit_layer_rc: the %s fit gives %s a value at or below zero" % (name, " ".join(bad)))
    return dict(zip(columns, values))


def residuals(predicted, extracted, keep):
    error = (predicted[keep] - extracted[keep]) / extracted[keep]
    return {"nets": int(keep.sum()), "rms_pct": 100 * float(numpy.sqrt(numpy.mean(error ** 2))),
            "p95_pct": 100 * float(numpy.percentile(numpy.abs(error), 95)),
            "within_5_pct": 100 * float(numpy.mean(numpy.abs(error) <= 0.05)),
            "within_10_pct": 100 * float(numpy.mean(numpy.abs(error) <= 0.10)),
            "total_pct": 100 * float(predicted.sum() / extracted.sum() - 1)}


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser = argparse.ArgumentParser()
    parser.add_argument("--lengths", nargs="+", required=True, help="routed_wires.py tables, one a database")
    parser.add_argument("--spef", nargs="+", required=True, help="their OpenRCX extractions, in the same order")
    parser.add_argument("--database", nargs="+", required=True, help="the databases, for the file's first line")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rules", default=os.path.join(platform, "rcx_patterns.rules"))
    parser.add_argument("--platform-rc", default=os.path.join(platform, "setRC.tcl"))
    args = parser.parse_args()
    if not len(args.lengths) == len(args.spef) == len(args.database):
        parser.error("one table and one SPEF for each database")

    rows = []
    for lengths, spef in zip(args.lengths, args.spef):
        extracted = read_spef(spef)
        table = read_lengths(lengths)
        missing = [row["net"] for row in table if row["net"].replace("\\", "") not in extracted]
        if missing:
            sys.exit("fit_layer_rc: %d routed nets of %s are not in %s, the first %s" % (len(missing), lengths, spef, missing[0]))
        unreached = sum(int(row["unreached"]) for row in table)
        if unreached:
            sys.exit("fit_layer_rc: %d pins in %s are not reached by their wire" % (unreached, lengths))
        for row in table:
            row["R"], row["C"] = extracted[row["net"].replace("\\", "")]
        rows += [row for row in table if float(row["C"]) > 0]

    length = numpy.array([[float(row[layer]) for layer in LAYERS] for row in rows])
    vias = numpy.array([[float(row[via]) for via in VIAS] for row in rows])
    total_r = numpy.array([row["R"] for row in rows])
    total_c = numpy.array([row["C"] for row in rows])
    clock = numpy.array([row["type"] == "CLOCK" for row in rows])

    # layers and vias with too little wire keep the rules' values and are taken off the targets
    rules_layers, rules_vias = first_set(args.rules, args.platform_rc)
    fitted_layers = [layer for index, layer in enumerate(LAYERS) if length[:, index].sum() >= MIN_LENGTH_UM]
    fitted_vias = [via for index, via in enumerate(VIAS) if vias[:, index].sum() >= MIN_VIAS]
    fixed_r = sum(length[:, LAYERS.index(layer)] * rules_layers[layer][0] for layer in LAYERS if layer not in fitted_layers)
    fixed_r = fixed_r + sum(vias[:, VIAS.index(via)] * rules_vias[via] for via in VIAS if via not in fitted_vias)
    fixed_c = sum(length[:, LAYERS.index(layer)] * rules_layers[layer][1] for layer in LAYERS if layer not in fitted_layers)

    layer_columns = length[:, [LAYERS.index(layer) for layer in fitted_layers]]
    via_columns = vias[:, [VIAS.index(via) for via in fitted_vias]]
    resistance = solve(numpy.hstack([layer_columns, via_columns]), total_r - fixed_r, fitted_layers + fitted_vias, "R")
    # C by each net's relative error, since a path's delay sums its nets' errors as fractions of each net: a
    # fit of absolute C followed the long nets and read the top's short, sparsely coupled key-table nets up to
    # 20% high (82.9% of signoff-1's top paths within 5%, against 99.1% this way); R fits within 0.3% either way
    weight = 1.0 / total_c
    capacitance = solve(layer_columns * weight[:, None], (total_c - fixed_c) * weight, fitted_layers, "C")

    layer_r = numpy.array([resistance.get(layer, rules_layers[layer][0]) for layer in LAYERS])
    layer_c = numpy.array([capacitance.get(layer, rules_layers[layer][1]) for layer in LAYERS])
    via_r = numpy.array([resistance.get(via, rules_vias[via]) for via in VIAS])
    predicted_r = length @ layer_r + vias @ via_r
    predicted_c = length @ layer_c
    keep = length.sum(axis=1) >= RESIDUAL_LENGTH_UM
    fit_r = residuals(predicted_r, total_r, keep)
    fit_c = residuals(predicted_c, total_c, keep)

    # the pre-route stages see no vias, so their share of R goes into the wire R per um
    wire_rc = {}
    for name, select in (("signal", ~clock), ("clock", clock)):
        routed = length[select].sum()
        if routed <= 0:
            sys.exit("fit_layer_rc: no routed %s nets" % name)
        wire_rc[name] = (predicted_r[select].sum() / routed, predicted_c[select].sum() / routed,
                         (vias[select] @ via_r).sum() / predicted_r[select].sum())

    out = ["# generated by flow/rc/fit_layer_rc.py from OpenRCX extraction of run %s" % args.run]
    out += ["# database %s" % database for database in args.database]
    out += ["# least squares over %d nets and %.0f um of routed wire, R in kohm/um and C in fF/um (ground and coupling),"
            % (len(rows), length.sum()), "# C by each net's relative error", ""]
    kept = [layer for layer in LAYERS if layer not in fitted_layers] + [via for via in VIAS if via not in fitted_vias]
    if kept:
        out.append("# %s carry too little routed wire and keep the values of the kit's rules and setRC.tcl" % " ".join(kept))
    for index, layer in enumerate(LAYERS):
        out.append("set_layer_rc -layer %s -resistance %.5e -capacitance %.5e" % (layer, layer_r[index], layer_c[index]))
    out.append("")
    for index, via in enumerate(VIAS):
        out.append("set_layer_rc -via %s -resistance %.5e" % (via, via_r[index]))
    out.append("")
    for name in ("signal", "clock"):
        r, c, share = wire_rc[name]
        out.append("# %s nets as routed, vias included (%.0f%% of their R)" % (name, 100 * share))
        out.append("set_wire_rc -%s -resistance %.5e -capacitance %.5e" % (name, r, c))
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")

    print("fit_layer_rc: %s from %d nets" % (args.out, len(rows)))
    print("%-6s %12s %12s %12s %12s %10s" % ("layer", "length um", "R kohm/um", "rules R", "C fF/um", "rules C"))
    for index, layer in enumerate(LAYERS):
        print("%-6s %12.0f %12.5f %12.5f %12.5f %10.5f%s" % (layer, length[:, index].sum(), layer_r[index], rules_layers[layer][0],
                                                       layer_c[index], rules_layers[layer][1], "" if layer in fitted_layers else "  rules"))
    for index, via in enumerate(VIAS):
        print("%-6s %12d %12.5f %12.5f%s" % (via, vias[:, index].sum(), via_r[index], rules_vias[via], "" if via in fitted_vias else "  platform"))
    for name, figures in (("R", fit_r), ("C", fit_c)):
        print("residual %s over %d nets of %.0f um and more: rms %.2f%%, 95th percentile %.2f%%, within 5%% %.1f%%, within 10%% %.1f%%, total %+.2f%%"
              % (name, figures["nets"], RESIDUAL_LENGTH_UM, figures["rms_pct"], figures["p95_pct"], figures["within_5_pct"],
                 figures["within_10_pct"], figures["total_pct"]))
    for name in ("signal", "clock"):
        print("%s wire RC: %.5e kohm/um, %.5e fF/um, vias %.0f%% of R" % ((name,) + wire_rc[name][:2] + (100 * wire_rc[name][2],)))


if __name__ == "__main__":
    main()
