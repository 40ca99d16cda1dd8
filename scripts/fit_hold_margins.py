#!/usr/bin/env python3
"""Hold slack change from each pre-route stage's estimate to the routed, extracted and flat result, and the
hold margin of each stage that it implies."""

import argparse
import math
import os
import sys

SLICE = "anomaly_slice"
TOP = "anomaly_detector"
SIGNOFF_MODES = ("func", "scan_shift")

# the ECO repairs hold on the routed database to this slack at FF, which counts the 10 ps of uncertainty
ECO_TARGET_PS = 10.0

STAGES = {"cts": "placement", "grt": "global_routing"}
PERCENTILES = (1, 5, 10, 50)
COVERAGES = (90, 95, 99)

# endpoint kinds of hold_slacks.tcl; scan enable pins have no hold check in either sign-off mode, and a slice pin
# of the top's timing view becomes the slice's own port register when flat
CLASSES = {"scan": "scan", "function": "functional", "port": "functional"}


class FitError(Exception):
    pass


def read_slacks(path, mode, parasitics, level):
    """Endpoint to (kind, slack) of one hold_slacks.tcl file, with its header checked against what is expected."""
    if not os.path.isfile(path):
        raise FitError(f"{path} is missing")
    header = {}
    slacks = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    columns = None
    for number, line in enumerate(lines, 1):
        if line.startswith("# "):
            key, _, value = line[2:].partition(" ")
            header[key] = value
            continue
        fields = line.split("\t")
        if columns is None:
            if fields != ["endpoint", "kind", "slack_ps"]:
                raise FitError(f"{path} line {number} is not the column header")
            columns = fields
            continue
        try:
            name, kind, slack = fields
            slack = float(slack)
        except ValueError:
            raise FitError(f"{path} line {number} cannot be read: {line!r}")
        if not math.isfinite(slack):
            raise FitError(f"{path} line {number} cannot be read: {line!r}")
        slacks[name.replace("\\", "")] = (kind, slack)
    for key in ("level", "database", "parasitics", "mode", "corner", "slices"):
        if key not in header:
            raise FitError(f"{path} has no {key} line")
    if header["mode"] != mode:
        raise FitError(f"{path} is of mode {header['mode']}, not {mode}")
    if header["parasitics"].split(" ")[0] != parasitics:
        raise FitError(f"{path} is from {header['parasitics'].split(' ')[0]} parasitics, not {parasitics}")
    if header["level"] != level:
        raise FitError(f"{path} is of {header['level']}, not {level}")
    if header["corner"] != "FF":
        raise FitError(f"{path} is at {header['corner']}, not FF")
    if not slacks:
        raise FitError(f"{path} holds no endpoint")
    return slacks, header["slices"].split()


def percentile(values, share):
    ordered = sorted(values)
    if not ordered:
        return None
    position = (len(ordered) - 1) * share / 100.0
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def row(label, values):
    if not values:
        return f"{label:34} {0:7d}" + "".join(f" {'-':>8}" for _ in range(len(PERCENTILES) + 1))
    return f"{label:34} {len(values):7d} {min(values):+8.1f}" + \
        "".join(f" {percentile(values, share):+8.1f}" for share in PERCENTILES)


def table_head():
    return f"{'':34} {'count':>7} {'lowest':>8}" + "".join(f" {'p' + str(share):>8}" for share in PERCENTILES)


def load(folder, levels):
    data = {}
    for level in levels:
        files = {"cts": ("cts_flow", "flow", "placement"), "grt": ("grt_flow", "flow", "global_routing"),
                 "routed_flow": ("routed_flow", "flow", "spef")}
        for mode in SIGNOFF_MODES:
            files[f"routed_{mode}"] = (f"routed_{mode}", mode, "spef")
            files[f"final_{mode}"] = (f"final_{mode}", mode, "spef")
        data[level] = {key: read_slacks(os.path.join(folder, level, name + ".tsv"), mode, parasitics, level)[0]
                       for key, (name, mode, parasitics) in files.items()}
    flat = {}
    copies = []
    for mode in SIGNOFF_MODES:
        flat[mode], copies = read_slacks(os.path.join(folder, "flat", mode + ".tsv"), mode, "flat", TOP)
    if not copies:
        raise FitError(f"flat timing in {folder} names no copy of {SLICE}")
    return data, flat, copies


def flat_losses(level, files, flat, copies):
    """Per endpoint and mode, the flat slack less the level's own, one figure for each copy of the slice."""
    losses = {}
    kinds = {}
    missing = {}
    for mode in SIGNOFF_MODES:
        for name, (kind, alone) in files[f"final_{mode}"].items():
            if kind not in CLASSES:
                continue
            names = [f"{copy}/{name}" for copy in copies] if level == SLICE else [name]
            found = [flat[mode][item][1] - alone for item in names if item in flat[mode]]
            if len(found) != len(names):
                missing.setdefault(kind, set()).add(name)
                continue
            losses.setdefault(name, {})[mode] = found
            kinds[name] = CLASSES[kind]
    return losses, kinds, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of the hold_slacks.tcl files, one subfolder a level")
    parser.add_argument("--levels", nargs="+", default=[SLICE, TOP], choices=[SLICE, TOP])
    parser.add_argument("--near", type=float, default=40.0, help="stage slack under which an endpoint is counted, ps")
    parser.add_argument("--above", type=float, default=-math.inf, help="stage slack from which it is counted, ps")
    args = parser.parse_args()

    try:
        data, flat, copies = load(args.dir, args.levels)
    except FitError as error:
        print(f"fit_hold_margins: FAIL: {error}")
        return 1

    print(f"fit_hold_margins: {args.dir}, hold at FF, slice copies {' '.join(copies)}")
    window = f"from {args.above:g} to {args.near:g}" if math.isfinite(args.above) else f"under {args.near:g}"
    print(f"endpoints whose stage slack is {window} ps; change in ps, routed or flat less the stage")
    failures = []
    proposals = []
    for level in args.levels:
        files = data[level]
        losses, kinds, missing = flat_losses(level, files, flat, copies)
        print()
        unfound = ", ".join(f"{len(names)} {kind}" for kind, names in sorted(missing.items())) or "none"
        print(f"{level}: endpoints of the final database without a flat slack: {unfound}")
        print(f"{level}, flat less the level alone at every endpoint, each copy and sign-off mode")
        print(table_head())
        for label, cls in (("scan SI", "scan"), ("functional", "functional")):
            print(row(label, [loss for name, modes in losses.items() if kinds[name] == cls
                              for items in modes.values() for loss in items]))
        for stage, parasitics in STAGES.items():
            for label, cls in (("scan SI", "scan"), ("functional", "functional")):
                route_flow, route_signoff, flat_loss, total = [], [], [], []
                unmatched = 0
                for name, (kind, stage_slack) in files[stage].items():
                    if CLASSES.get(kind) != cls or not args.above <= stage_slack < args.near:
                        continue
                    if name not in files["routed_flow"]:
                        unmatched += 1
                        continue
                    route_flow.append(files["routed_flow"][name][1] - stage_slack)
                    signoff = {mode: files[f"routed_{mode}"][name][1] for mode in SIGNOFF_MODES
                               if name in files[f"routed_{mode}"]}
                    if not signoff:
                        unmatched += 1
                        continue
                    route_signoff.append(min(signoff.values()) - stage_slack)

                    # each copy's flat slack, routed before the ECO, at its worse sign-off mode
                    endpoint_losses = losses.get(name, {})
                    if not any(mode in endpoint_losses for mode in signoff):
                        continue
                    count = max(len(item) for item in endpoint_losses.values())
                    for copy in range(count):
                        flat_slacks = [signoff[mode] + endpoint_losses[mode][copy] for mode in signoff
                                       if mode in endpoint_losses]
                        flat_loss.extend(endpoint_losses[mode][copy] for mode in signoff if mode in endpoint_losses)
                        total.append(min(flat_slacks) - stage_slack)
                print()
                print(f"{level} {stage} ({parasitics}), {label}, {unmatched} endpoints without a routed slack")
                print(table_head())
                print(row("routed, flow mode", route_flow))
                print(row("routed, sign-off modes", route_signoff))
                print(row("flat less the level alone", flat_loss))
                print(row("flat, sign-off modes", total))
                if not total:
                    failures.append(f"{level} {stage} {label}: no endpoint {window} ps with a flat slack")
                    continue
                margins = {coverage: ECO_TARGET_PS - percentile(total, 100 - coverage) for coverage in COVERAGES}
                proposals.append((level, stage, label, len(total), margins))

    print()
    print(f"hold margin at each stage, in ps of slack at FF, for a flat routed slack of at least {ECO_TARGET_PS:g} ps")
    print(f"{'level':18} {'stage':6} {'endpoints':12} {'count':>7}" + "".join(f" {str(item) + '%':>7}" for item in COVERAGES))
    for level, stage, label, count, margins in proposals:
        print(f"{level:18} {stage:6} {label:12} {count:7d}" + "".join(f" {margins[item]:7.1f}" for item in COVERAGES))
    for failure in failures:
        print(f"fit_hold_margins: FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
