#!/usr/bin/env python3
"""Hold cells of a stage by the endpoints that they serve, scan links by clock leaf, and the hold slack of each
repaired endpoint at FF with and without its cells."""

import argparse
import json
import os
import re
import statistics
import subprocess
import sys
from collections import Counter, defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STAGES = ("3_place", "4_cts", "5_1_groute", "6_final")
SLICE = "anomaly_slice"
LEVELS = ("anomaly_slice", "anomaly_detector")

# slack bins in ps, after the SDC's hold uncertainty
BINS = ((None, 0.0, "under 0"), (0.0, 10.0, "0 to 10"), (10.0, 15.0, "10 to 15"), (15.0, None, "15 or more"))

CLASSES = ("scan SI only", "scan SI and functional", "functional logic", "flop D", "SRAM inputs", "slice inputs",
           "output ports")


def fail(message):
    print("hold_census: FAIL: %s" % message)
    sys.exit(1)


def median(values):
    return statistics.median(values) if values else None


def figure(value, digits=1):
    return "-" if value is None else "%.*f" % (digits, value)


def run(command, env, cwd, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, env=dict(os.environ, **env), cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        fail("%s stopped with status %d, see %s" % (" ".join(command[-1:]), result.returncode, log))
    for line in open(log):
        if line.startswith(("[WARNING", "Warning:", "[ERROR", "Error:")):
            fail("%s: %s" % (log, line.strip()))


# the set-up names its own folder, relative to where the flow ran; the sessions run in a folder in which that
# name leads to the set-up that is read
def session_folder(tech, work):
    match = re.search(r"^set tech_dir (\S+)$", open(tech).read(), re.M)
    if not match:
        fail("%s sets no tech_dir" % tech)
    tech_dir = match.group(1)
    os.makedirs(work, exist_ok=True)
    if not os.path.isabs(tech_dir):
        link = os.path.join(work, tech_dir)
        os.makedirs(os.path.dirname(link), exist_ok=True)
        if os.path.islink(link):
            os.remove(link)
        os.symlink(os.path.dirname(os.path.abspath(tech)), link)
    return work


# masters by kind, connections by net and by pin
class Netlist:
    def __init__(self, path):
        self.master_type = {}
        self.hold = set()
        self.master = {}
        self.pins = defaultdict(dict)
        self.direction = {}
        self.nets = {}
        net = None
        for number, line in enumerate(open(path), 1):
            if line.startswith("#"):
                continue
            # the database escapes the brackets of a bus bit, which timing reports leave bare
            fields = [re.sub(r"\\(.)", r"\1", field) for field in line.rstrip("\n").split("\t")]
            kind = fields[0]
            if kind == "M" and len(fields) == 3:
                self.master_type[fields[1]] = fields[2]
            elif kind == "H" and len(fields) == 2:
                self.hold.add(fields[1])
            elif kind == "N" and len(fields) == 2:
                net = fields[1]
                self.nets[net] = {"drivers": [], "loads": []}
            elif kind == "I" and len(fields) == 5 and net is not None:
                inst, master, pin, direction = fields[1:]
                self.master[inst] = master
                self.pins[inst][pin] = net
                self.direction[(inst, pin)] = direction
                side = "drivers" if direction == "OUTPUT" else "loads"
                self.nets[net][side].append((inst, pin))
            elif kind == "B" and len(fields) == 3 and net is not None:
                side = "drivers" if fields[2] == "INPUT" else "loads"
                self.nets[net][side].append((None, fields[1]))
            else:
                fail("%s:%d: cannot read %r" % (path, number, line.rstrip("\n")))
        for inst in self.hold:
            if inst not in self.master:
                fail("hold cell %s has no connection in %s" % (inst, path))

    def is_scan_flop(self, inst):
        return self.master.get(inst, "").startswith("SDFH")

    def is_flop(self, inst):
        return "CLK" in self.pins.get(inst, {}) and re.match(r"(S?DFF|SDF|ASYNC_DFF)", self.master[inst]) is not None

    def is_block(self, inst):
        return self.master_type.get(self.master[inst]) == "BLOCK"

    def input_net(self, inst):
        nets = [net for pin, net in self.pins[inst].items() if self.direction[(inst, pin)] == "INPUT"]
        return nets[0] if len(nets) == 1 else None

    def output_net(self, inst):
        nets = [net for pin, net in self.pins[inst].items() if self.direction[(inst, pin)] == "OUTPUT"]
        return nets[0] if len(nets) == 1 else None

    # what a load pin is to the census
    def sink_kind(self, inst, pin):
        if inst is None:
            return "port"
        if inst in self.hold:
            return "hold"
        if self.is_block(inst):
            return "slice" if self.master[inst] == SLICE else "sram"
        if self.is_scan_flop(inst) and pin == "SI":
            return "si"
        if self.is_flop(inst) and pin == "D":
            return "d"
        return "logic"


def classify(kinds):
    if "si" in kinds:
        return "scan SI only" if kinds == {"si"} else "scan SI and functional"
    if "sram" in kinds:
        return "SRAM inputs"
    if "slice" in kinds:
        return "slice inputs"
    if "port" in kinds:
        return "output ports"
    if kinds == {"d"}:
        return "flop D"
    return "functional logic"


# each hold cell's sinks past the hold cells after it, its depth in series and the driver of its chain
def trace_hold_cells(netlist):
    inputs = {}
    outputs = {}
    for inst in sorted(netlist.hold):
        input_net = netlist.input_net(inst)
        output_net = netlist.output_net(inst)
        if input_net is None or not netlist.nets[input_net]["drivers"]:
            fail("hold cell %s (%s) has no driver on its input" % (inst, netlist.master[inst]))
        if output_net is None or not netlist.nets[output_net]["loads"]:
            fail("hold cell %s (%s) drives no load%s" % (inst, netlist.master[inst],
                                                         " on net %s" % output_net if output_net else ""))
        inputs[inst] = input_net
        outputs[inst] = output_net

    sinks = {}
    below = {}

    def walk(inst, path):
        if inst in sinks:
            return
        if inst in path:
            fail("hold cells in a loop through %s" % inst)
        path.add(inst)
        found = set()
        deepest = 0
        for load, pin in netlist.nets[outputs[inst]]["loads"]:
            kind = netlist.sink_kind(load, pin)
            if kind == "hold":
                walk(load, path)
                found |= sinks[load]
                deepest = max(deepest, below[load])
            else:
                found.add((kind, load, pin))
        path.discard(inst)
        sinks[inst] = found
        below[inst] = deepest + 1

    for inst in sorted(netlist.hold):
        walk(inst, set())

    above = {}
    for inst in sorted(netlist.hold):
        count = 1
        driver = netlist.nets[inputs[inst]]["drivers"][0][0]
        while driver in netlist.hold:
            count += 1
            driver = netlist.nets[inputs[driver]]["drivers"][0][0]
        above[inst] = count
    return sinks, {inst: above[inst] + below[inst] - 1 for inst in netlist.hold}


# what a net reaches with plain buffers passed through as well as hold cells
def kinds_through_buffers(netlist, net, seen):
    kinds = set()
    for load, pin in netlist.nets[net]["loads"]:
        kind = netlist.sink_kind(load, pin)
        if kind == "hold" or (kind == "logic" and netlist.master[load].startswith("BUF")):
            if load not in seen:
                seen.add(load)
                kinds |= kinds_through_buffers(netlist, netlist.output_net(load), seen)
        else:
            kinds.add(kind)
    return kinds


def read_cell_delays(path, netlist):
    if not os.path.isfile(path):
        fail("%s is missing" % path)
    delays = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4 or fields[0] not in netlist.hold:
            fail("%s:%d: cannot read %r" % (path, number, line.rstrip("\n")))
        delays[fields[0]] = tuple(float(value) if value else None for value in fields[2:])
    if set(delays) != netlist.hold:
        fail("%s has %d hold cells, the database %d" % (path, len(delays), len(netlist.hold)))
    return delays


POINT = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)$")
VALUE_LINE = re.compile(r"^\s*(-?\d+\.\d+\s+)?-?\d+\.\d+\s+([\^v]\s+)?(\S.*)$")
ARRIVAL_TERMS = ("clock ", "clock network delay", "input external delay", "time borrowed")


# the worst hold path to each endpoint for one edge there: its slack and the delay of each hold cell on it
def read_paths(path, netlist):
    if not os.path.isfile(path):
        fail("%s is missing" % path)
    paths = {}
    starts = 0
    state = None
    points = []
    for number, line in enumerate(open(path), 1):
        text = line.rstrip("\n")
        if text.startswith("Startpoint:"):
            starts += 1
            state = "header"
            points = []
        elif state == "header":
            if text.startswith("Path Type:") and text.split()[-1] != "min":
                fail("%s:%d: a path that is not of hold type" % (path, number))
            if text.startswith("-----"):
                state = "arrival"
        elif state == "arrival":
            match = POINT.match(text)
            if match:
                points.append((match.group(3), float(match.group(1))))
            elif text.strip().endswith("data arrival time"):
                state = "required"
            elif not (VALUE_LINE.match(text) and VALUE_LINE.match(text).group(3).startswith(ARRIVAL_TERMS)):
                fail("%s:%d: cannot read %r" % (path, number, text))
        elif state == "required" and re.search(r"slack \((MET|VIOLATED)\)$", text):
            if not points:
                fail("%s:%d: a path without points" % (path, number))
            slack = float(text.split()[0])
            endpoint = points[-1][0]
            cells = []
            for pin, delay in points:
                inst, _, port = pin.rpartition("/")
                if inst in netlist.hold and netlist.direction.get((inst, port)) == "OUTPUT":
                    cells.append((inst, delay))
            if endpoint not in paths or slack < paths[endpoint]["slack"]:
                paths[endpoint] = {"slack": slack, "cells": cells}
            state = None
    if state is not None:
        fail("%s ends inside a path" % path)
    if starts == 0:
        fail("%s holds no path" % path)
    return paths


# an endpoint's slack is the lesser of its two edges', and so is its estimate without the hold cells
def merge_edges(rise, fall):
    merged = {}
    for endpoint in set(rise) | set(fall):
        edges = [paths[endpoint] for paths in (rise, fall) if endpoint in paths]
        for edge in edges:
            edge["removed"] = sum(delay for inst, delay in edge["cells"])
        binding = min(edges, key=lambda edge: edge["slack"] - edge["removed"])
        merged[endpoint] = {"slack": min(edge["slack"] for edge in edges), "without": binding["slack"] - binding["removed"],
                            "cells": binding["cells"], "removed": binding["removed"],
                            "repaired": any(edge["cells"] for edge in edges)}
    return merged


def endpoint_kind(netlist, pin):
    inst, _, port = pin.rpartition("/")
    if not inst:
        return "output port"
    if inst not in netlist.master:
        fail("endpoint %s is not in the database" % pin)
    kind = netlist.sink_kind(inst, port)
    return {"si": "scan SI", "d": "flop D", "sram": "SRAM input", "slice": "slice input"}.get(kind, "other (%s)" % port)


def bin_counts(values):
    counts = []
    for low, high, label in BINS:
        counts.append(sum(1 for value in values if (low is None or value >= low) and (high is None or value < high)))
    return counts


def slack_summary(values):
    return {"count": len(values), "bins": dict(zip([label for low, high, label in BINS], bin_counts(values))),
            "median_ps": median(values), "minimum_ps": min(values) if values else None}


# scan links: each scan flop's SI back through hold cells and buffers to what launches it
def trace_links(netlist):
    links = []
    for inst in sorted(netlist.master):
        if not netlist.is_scan_flop(inst):
            continue
        net = netlist.pins[inst].get("SI")
        if net is None:
            fail("scan flop %s has no SI connection" % inst)
        hold = 0
        buffers = 0
        seen = set()
        while True:
            if net in seen:
                fail("the scan link into %s/SI loops" % inst)
            seen.add(net)
            drivers = netlist.nets[net]["drivers"]
            if len(drivers) != 1:
                fail("net %s on the scan link into %s/SI has %d drivers" % (net, inst, len(drivers)))
            driver, pin = drivers[0]
            if driver is None:
                start = ("port", pin)
                break
            if driver in netlist.hold:
                hold += 1
            elif netlist.master[driver].startswith(("BUF", "HB")):
                buffers += 1
            elif netlist.is_flop(driver):
                start = ("flop", driver)
                break
            else:
                start = ("slice" if netlist.is_block(driver) else "other", "%s/%s" % (driver, pin))
                break
            net = netlist.input_net(driver)
        if start[0] == "flop":
            launch_leaf = netlist.pins[start[1]].get("CLK")
            capture_leaf = netlist.pins[inst].get("CLK")
            leaf = "same leaf" if launch_leaf == capture_leaf else "different leaves"
        else:
            leaf = {"port": "from a port", "slice": "from a slice pin"}.get(start[0], "from another driver")
        links.append({"flop": inst, "start": start[1], "leaf": leaf, "hold": hold, "buffers": buffers})
    return links


def census_level(level, args, build, out):
    stage = args.stage
    level_dir = os.path.join(build, level)
    database = os.path.join(level_dir, stage + ".odb")
    tech = os.path.abspath(args.tech or os.path.join(build, "tech", "tech.tcl"))
    sdc = os.path.join(ROOT, "constraints", level + ".sdc")
    spef = os.path.join(level_dir, stage + ".spef")
    slice_views = os.path.join(build, SLICE, "abstract")
    needed = [database, tech, sdc, os.path.join(os.path.dirname(tech), "layer_rc_%s.tcl" % level)]
    if stage == "6_final":
        needed.append(spef)
    if level != SLICE:
        needed.append(os.path.join(slice_views, SLICE + "_FF.lib"))
    for path in needed:
        if not os.path.isfile(path):
            fail("%s is missing" % path)

    level_out = os.path.join(out, level)
    os.makedirs(level_out, exist_ok=True)
    work = session_folder(tech, os.path.join(out, "work"))
    command = ["openroad", "-exit", "-no_init", "-threads", str(args.threads),
               os.path.join(ROOT, "flow", "report", "hold_census.tcl")]
    session = {"TECH": tech, "DATABASE": database, "LEVEL": level, "SLICE": SLICE, "SLICE_VIEWS": slice_views,
               "SDC": sdc, "STAGE": stage, "SPEF": spef, "OUTPUT": level_out}

    # connections first, so that a broken chain stops the census before any timing is read
    run(command, dict(session, MODE="netlist"), work, os.path.join(level_out, "netlist.log"))
    netlist = Netlist(os.path.join(level_out, "netlist.tsv"))
    sinks, depth = trace_hold_cells(netlist)
    links = trace_links(netlist)

    for mode in ("scan_shift", "func"):
        run(command, dict(session, MODE=mode), work, os.path.join(level_out, mode + ".log"))
    delays = {mode: read_cell_delays(os.path.join(level_out, mode + "_cells.tsv"), netlist)
              for mode in ("scan_shift", "func")}
    paths = {mode: merge_edges(*[read_paths(os.path.join(level_out, "%s_paths_%s.rpt" % (mode, edge)), netlist)
                                 for edge in ("rise", "fall")]) for mode in ("scan_shift", "func")}
    annotation = None
    if stage == "6_final":
        log = open(os.path.join(level_out, "func.log")).read()
        found = re.findall(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$", log, re.M)
        if len(found) != 2:
            fail("%s has no annotation report" % os.path.join(level_out, "func.log"))
        annotation = {kind: int(count) for count, kind in found}

    # hold cells by class
    classes = {}
    mixes = defaultdict(Counter)
    for inst in netlist.hold:
        kinds = set(kind for kind, load, pin in sinks[inst])
        name = classify(kinds)
        classes[inst] = name
        mixes[name]["+".join(sorted(kinds))] += 1
    behind_buffers = Counter(classify(kinds_through_buffers(netlist, netlist.output_net(inst), set()))
                             for inst in netlist.hold if classes[inst] == "functional logic")
    by_class = []
    for name in CLASSES:
        cells = sorted(inst for inst in netlist.hold if classes[inst] == name)
        if not cells and name in ("slice inputs", "output ports"):
            continue
        # a cell that one mode leaves untimed, such as one behind scan_en in func, takes the other mode's delay
        mode = "scan_shift" if name == "scan SI only" else "func"
        other = "func" if mode == "scan_shift" else "scan_shift"
        chosen = [delays[mode][inst] if None not in delays[mode][inst] else delays[other][inst] for inst in cells]
        rises = [rise for rise, fall in chosen if rise is not None]
        falls = [fall for rise, fall in chosen if fall is not None]
        untimed = sum(1 for delay in chosen if None in delay)
        by_class.append({
            "class": name, "cells": len(cells),
            "masters": dict(sorted(Counter(netlist.master[inst] for inst in cells).items())),
            "depth_median": median([depth[inst] for inst in cells]), "depth_max": max([depth[inst] for inst in cells], default=None),
            "delay_mode": mode, "rise_median_ps": median(rises), "fall_median_ps": median(falls),
            "delay_max_ps": max(rises + falls, default=None), "untimed": untimed,
            "sinks": dict(sorted(mixes[name].items())),
        })

    # scan links by leaf
    link_rows = []
    for leaf in ("same leaf", "different leaves", "from a port", "from a slice pin", "from another driver"):
        chosen = [link for link in links if link["leaf"] == leaf]
        if not chosen and leaf not in ("same leaf", "different leaves"):
            continue
        slacks = [paths["scan_shift"][link["flop"] + "/SI"]["slack"] for link in chosen if link["flop"] + "/SI" in paths["scan_shift"]]
        link_rows.append({"leaf": leaf, "links": len(chosen), "no_hold_cell": sum(1 for link in chosen if link["hold"] == 0),
                          "one": sum(1 for link in chosen if link["hold"] == 1),
                          "two_or_more": sum(1 for link in chosen if link["hold"] >= 2),
                          "slack_median_ps": median(slacks), "slack_minimum_ps": min(slacks, default=None)})

    # repaired endpoints: those whose worst hold path passes a hold cell, SI in scan shift and the rest in func
    repaired = defaultdict(list)
    for mode in ("scan_shift", "func"):
        for pin, path in paths[mode].items():
            kind = endpoint_kind(netlist, pin)
            if (kind == "scan SI") != (mode == "scan_shift") or not path["repaired"]:
                continue
            repaired[kind].append((path["slack"], path["without"], len(path["cells"]), path["removed"]))
    repaired_rows = []
    for kind in sorted(repaired, key=lambda kind: (kind != "scan SI", kind)):
        rows = repaired[kind]
        repaired_rows.append({"endpoint": kind, "mode": "scan_shift" if kind == "scan SI" else "func",
                              "with_cells": slack_summary([row[0] for row in rows]),
                              "without_cells": slack_summary([row[1] for row in rows]),
                              "cells_median": median([row[2] for row in rows]),
                              "removed_median_ps": median([row[3] for row in rows])})
    single = [row[3] for row in repaired.get("scan SI", []) if row[2] == 1]

    return {"level": level, "stage": stage, "database": database, "spef": spef if stage == "6_final" else None,
            "corner": "FF", "hold_cells": len(netlist.hold),
            "hold_masters": dict(sorted(Counter(netlist.master[inst] for inst in netlist.hold).items())),
            "named_hold": sum(1 for inst in netlist.hold if re.match(r"^hold\d+$", inst)),
            "annotation": annotation, "classes": by_class,
            "functional_logic_through_buffers": dict(sorted(behind_buffers.items())), "links": link_rows,
            "scan_links_with_hold_cells": sum(1 for link in links if link["hold"]),
            "single_cell_link_delay_ps": {"count": len(single), "minimum": min(single, default=None),
                                          "median": median(single), "maximum": max(single, default=None)},
            "repaired": repaired_rows}


def write_report(result, path):
    lines = ["Hold census of %s at %s, FF corner" % (result["level"], result["stage"]), ""]
    lines.append("database  %s" % result["database"])
    if result["spef"]:
        lines.append("SPEF      %s" % result["spef"])
        lines.append("unannotated drivers %d, partly unannotated %d" % (
            result["annotation"]["unannotated"], result["annotation"]["partially unannotated"]))
    masters = ", ".join("%s %d" % item for item in result["hold_masters"].items())
    lines.append("hold cells %d (%s), %d named by hold repair" % (result["hold_cells"], masters, result["named_hold"]))
    lines += ["", "Hold cells by the endpoints that their chains reach, with their depth in series and each cell's own",
              "delay in ps (median rise, median fall, and the largest of either)", ""]
    lines.append("%-24s %6s %6s %6s %6s %6s %6s  %s" % ("class", "cells", "depth", "max", "rise", "fall", "max", "masters"))
    for row in result["classes"]:
        lines.append("%-24s %6d %6s %6s %6s %6s %6s  %s" % (
            row["class"], row["cells"], figure(row["depth_median"]), row["depth_max"] or "-",
            figure(row["rise_median_ps"]), figure(row["fall_median_ps"]), figure(row["delay_max_ps"]),
            ", ".join("%s %d" % item for item in row["masters"].items())))
    lines += ["", "sinks reached, by class", ""]
    for row in result["classes"]:
        for mix, count in row["sinks"].items():
            lines.append("%-24s %-24s %6d" % (row["class"], mix, count))
        if row["untimed"]:
            lines.append("%-24s %d cells without a delay in either mode" % (row["class"], row["untimed"]))
    lines += ["", "functional logic, traced on through plain buffers", ""]
    for name, count in result["functional_logic_through_buffers"].items():
        lines.append("%-24s %6d" % (name, count))
    lines += ["", "Scan links by clock leaf, with the scan shift hold slack at SI", ""]
    lines.append("%-20s %6s %6s %6s %6s %11s %11s" % ("launch and capture", "links", "none", "one", "two+", "slack med", "slack min"))
    for row in result["links"]:
        lines.append("%-20s %6d %6d %6d %6d %11s %11s" % (row["leaf"], row["links"], row["no_hold_cell"], row["one"],
                                                          row["two_or_more"], figure(row["slack_median_ps"]), figure(row["slack_minimum_ps"])))
    single = result["single_cell_link_delay_ps"]
    lines.append("")
    lines.append("links carrying hold cells %d; a link with one hold cell gets %s to %s ps from it (median %s, %d links)" % (
        result["scan_links_with_hold_cells"], figure(single["minimum"]), figure(single["maximum"]), figure(single["median"]),
        single["count"]))
    lines += ["", "Repaired endpoints, hold slack in ps with their cells and with the cells' delay taken away", ""]
    labels = [label for low, high, label in BINS]
    lines.append("%-16s %-10s %-8s %6s %8s %8s %8s %10s %8s %8s" % (
        "endpoint", "mode", "cells", "count", *labels[:3], labels[3], "median", "minimum"))
    for row in result["repaired"]:
        for side in ("with_cells", "without_cells"):
            summary = row[side]
            lines.append("%-16s %-10s %-8s %6d %8d %8d %8d %10d %8s %8s" % (
                row["endpoint"], row["mode"], "with" if side == "with_cells" else "without", summary["count"],
                *[summary["bins"][label] for label in labels], figure(summary["median_ps"]), figure(summary["minimum_ps"])))
    lines.append("")
    lines.append("Slack without the cells leaves out the change of load that removing them would bring.")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", default="6_final", choices=STAGES)
    parser.add_argument("--levels", nargs="+", default=list(LEVELS))
    parser.add_argument("--tech", help="BUILD/tech/tech.tcl by default")
    parser.add_argument("--out", help="BUILD/census/STAGE by default")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--limit", type=int, help="hold cells allowed in each level")
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    out = os.path.abspath(args.out or os.path.join(build, "census", args.stage))
    if not os.path.isdir(build):
        fail("%s is missing" % build)
    os.makedirs(out, exist_ok=True)

    results = []
    for level in args.levels:
        result = census_level(level, args, build, out)
        write_report(result, os.path.join(out, level, "hold_census.txt"))
        results.append(result)
    with open(os.path.join(out, "hold_census.json"), "w") as handle:
        json.dump({"build": build, "stage": args.stage, "levels": results}, handle, indent=1)

    for result in results:
        classes = ", ".join("%s %d" % (row["class"], row["cells"]) for row in result["classes"])
        print("hold_census: %s %s: %d hold cells: %s" % (result["level"], result["stage"], result["hold_cells"], classes))
        for row in result["links"]:
            print("hold_census: %s links %s %d: none %d, one %d, two or more %d" % (
                result["level"], row["leaf"], row["links"], row["no_hold_cell"], row["one"], row["two_or_more"]))
        for row in result["repaired"]:
            summary = row["with_cells"]
            without = row["without_cells"]
            print("hold_census: %s %s (%s) %d repaired: median %s, minimum %s ps; without the cells %s" % (
                result["level"], row["endpoint"], row["mode"], summary["count"], figure(summary["median_ps"]),
                figure(summary["minimum_ps"]), ", ".join("%s %d" % item for item in without["bins"].items())))
    print("hold_census: reports in %s" % out)

    # the targets: at most the limit in each level, and no cell shared by a scan input and functional logic
    failures = []
    for result in results:
        if args.limit is not None and result["hold_cells"] > args.limit:
            failures.append("%s holds %d hold cells, over the limit of %d" % (result["level"], result["hold_cells"], args.limit))
        shared = sum(row["cells"] for row in result["classes"] if row["class"] == "scan SI and functional")
        if shared:
            failures.append("%s has %d hold cells that drive both a scan input and functional logic" % (result["level"], shared))
    for failure in failures:
        print("hold_census: FAIL: %s" % failure)
    if failures:
        sys.exit(1)
    if args.limit is not None:
        print("hold_census: PASS, every level within %d hold cells and none shared by scan and functional logic" % args.limit)


if __name__ == "__main__":
    main()
