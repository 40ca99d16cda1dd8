import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SLICE = "anomaly_slice"
TOP = "anomaly_detector"
MODES = ("func", "scan_shift")
CORNERS = ("SS", "FF", "TT")
KINDS = ("setup", "hold", "recovery", "removal", "gating_setup", "gating_hold")
CLOCK = "core_clk"

# the specification's core skew across the hierarchy, in ps
SKEW_LIMIT = 100.0


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def physical_masters():
    with open(os.path.join(ROOT, "flow", "tech", "cells.toml"), "rb") as handle:
        physical = tomllib.load(handle)["physical"]
    return tuple(physical["tap"] + physical["fill"])


def is_physical(master):
    return master.split("_ASAP7")[0] in physical_masters()


class Session:
    def __init__(self, mode, corner, inputs, folder):
        self.mode = mode
        self.corner = corner
        self.inputs = inputs
        self.folder = folder
        self.failures = []
        self.checks = {}
        self.crossings = {"max": [], "min": []}
        self.arrivals = []
        self.macro_clocks = {}
        self.slices = []
        self.black_boxes = {}
        self.unannotated = {"top": 0, "slice": 0}
        self.warnings = []
        self.seconds = 0.0

    @property
    def name(self):
        return f"{self.mode}/{self.corner}"

    def fail(self, kind, message):
        self.failures.append((kind, f"{self.name}: {message}"))

    def run(self, timeout):
        os.makedirs(self.folder, exist_ok=True)
        inputs = self.inputs
        env = dict(os.environ, TECH=inputs["tech"], CORNER=self.corner, MODE=self.mode,
                   SLICE_NETLIST=inputs["slice_netlist"], TOP_NETLIST=inputs["top_netlist"], TOP=TOP, SLICE=SLICE,
                   TOP_SPEF=inputs["top_spef"] or "", SLICE_SPEF=inputs["slice_spef"], SDC=inputs["sdc"],
                   REPORTS=self.folder, PATHS=str(inputs["paths"]), CLOCK=CLOCK)
        for instance, path in inputs["instance_spef"].items():
            env[f"SPEF_{instance}"] = path
        log = os.path.join(self.folder, "sta.log")
        start = time.time()
        command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                   os.path.join(ROOT, "flow", "report", "flat_timing.tcl")]
        try:
            with open(log, "w") as handle:
                result = subprocess.run(command, cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                        stdin=subprocess.DEVNULL, timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
        self.seconds = time.time() - start
        if code is None:
            self.fail("tool", f"sta timed out after {timeout} s")
        elif code != 0:
            self.fail("tool", f"sta exited with {code}")
        self.parse(log)
        return self

    def parse(self, log):
        with open(log) as handle:
            lines = handle.read().splitlines()
        done = False
        for line in lines:
            if line.startswith("Error"):
                self.fail("tool", line)
            # a SPEF that does not match its netlist is an annotation fault; other warnings are listed
            if line.startswith("Warning"):
                black_box = re.search(r"module (\S+) not found", line)
                if "spef" in line.lower():
                    self.fail("annotation", line)
                elif not (black_box and is_physical(black_box.group(1))):
                    self.warnings.append(line)
            fields = line.split()
            if not fields or fields[0] != "flat":
                continue
            key = fields[1]
            if key == "slice":
                self.slices.append(fields[2])
            elif key == "macro_clock":
                self.macro_clocks[fields[2]] = fields[3].split(",") if len(fields) > 3 else []
            elif key == "black_box":
                self.black_boxes[fields[2]] = int(fields[3])
            elif key == "check" and fields[3] == "none":
                self.checks[fields[2]] = None
            elif key in ("check", "arrival"):
                try:
                    if key == "check":
                        self.checks[fields[2]] = (float(fields[3]), float(fields[4]), int(fields[5]))
                    else:
                        self.arrivals.append((fields[2], fields[3], fields[4], float(fields[5]), float(fields[6])))
                except (ValueError, IndexError):
                    self.fail("unparsed", f"a line without its figures: {line}")
            elif key == "done":
                done = True
        if not done:
            self.fail("tool", "the session did not reach its end")
            return
        self.judge_layout()
        self.parse_annotation(os.path.join(self.folder, "annotation.txt"))
        for kind in KINDS:
            if kind not in self.checks:
                self.fail("unparsed", f"no {kind} figure")
            elif self.checks[kind] is not None and self.checks[kind][0] < 0:
                wns, tns, count = self.checks[kind]
                self.fail("slack", f"{kind} WNS {wns:.2f} ps, TNS {tns:.2f} ps over {count} endpoints")
        for min_max in ("max", "min"):
            self.crossings[min_max] = parse_paths(os.path.join(self.folder, f"crossing_{min_max}.rpt"))
            if self.crossings[min_max] is None:
                self.fail("unparsed", f"crossing_{min_max}.rpt cannot be read")
            elif not self.crossings[min_max]:
                self.fail("layout", f"no {min_max} path crosses a slice boundary")
        if not [item for item in self.arrivals if item[0] == "flop"]:
            self.fail("unparsed", f"no register clock pin on {CLOCK}")

        # every SRAM of this design is in the core domain
        if not self.macro_clocks:
            self.fail("unparsed", "no macro clock pin")
        astray = {pin: clocks for pin, clocks in self.macro_clocks.items() if CLOCK not in clocks}
        for pin, clocks in sorted(astray.items()):
            self.fail("clock", f"macro clock pin {pin} is clocked by {' '.join(clocks) or 'no clock'}, not {CLOCK}")

    def judge_layout(self):
        if len(self.slices) != self.inputs["copies"]:
            self.fail("layout", f"{len(self.slices)} copies of {SLICE} in the top, {self.inputs['copies']} expected")
        for master, count in self.black_boxes.items():
            if not is_physical(master):
                self.fail("layout", f"{count} instances of {master}, which has no Liberty view")

    def parse_annotation(self, path):
        if not os.path.exists(path):
            self.fail("unparsed", "no annotation report")
            return
        with open(path) as handle:
            lines = handle.read().splitlines()
        sections = [index for index, line in enumerate(lines) if line.startswith("Found ")]
        patterns = (r"Found (\d+) unannotated drivers\.", r"Found (\d+) partially unannotated drivers\.")
        if len(sections) != 2 or not all(re.fullmatch(pattern, lines[index])
                                          for pattern, index in zip(patterns, sections)):
            self.fail("unparsed", "the annotation report has not its two sections")
            return
        # each driver line is followed by its unannotated loads, indented one more
        drivers = []
        for start, end in ((sections[0], sections[1]), (sections[1], len(lines))):
            found = []
            for line in lines[start + 1:end]:
                if line.startswith("  "):
                    if found:
                        found[-1][1].append(line.strip())
                elif line.startswith(" "):
                    found.append((line[1:], []))
            expected = int(re.search(r"(\d+)", lines[start]).group(1))
            if len(found) != expected:
                self.fail("unparsed", f"annotation report lists {len(found)} drivers where it counts {expected}")
            drivers += found

        # a net inside one copy is the slice SPEF's, and a net of the top or across a boundary the top SPEF's
        def level(pin):
            head = pin.split("/")[0]
            return head if head in self.slices and "/" in pin else "top"

        # an input port that drives nothing has no wire, so it is no annotation fault
        loadless_path = os.path.join(os.path.dirname(path), "loadless.txt")
        if not os.path.exists(loadless_path):
            self.fail("unparsed", "no list of inputs without loads")
            return
        with open(loadless_path) as handle:
            loadless = set(handle.read().split())
        drivers = [(name, loads) for name, loads in drivers if not (name in loadless and not loads)]

        inside = [name for name, loads in drivers if level(name) != "top"
                  and all(level(load) == level(name) for load in loads)]
        others = [name for name, loads in drivers if name not in set(inside)]
        self.unannotated = {"top": len(others), "slice": len(inside)}
        if inside:
            self.fail("annotation", f"{plural(len(inside), 'driver')} inside the slices not fully annotated, "
                      f"{inside[0]} first")
        if others:
            kind = "development" if self.inputs["top_spef"] is None else "annotation"
            self.fail(kind, f"{plural(len(others), 'driver')} of the top or across a slice boundary not fully "
                      f"annotated, {others[0]} first")

    def skew(self):
        """Spread of the clock arrival over flops and over macros, late and early, for the whole and for each level."""
        figures = {}
        for kind in ("flop", "macro"):
            pins = [item for item in self.arrivals if item[0] == kind]
            groups = {"all": pins}
            for item in pins:
                level = item[1].split("/")[0] if item[1].split("/")[0] in self.slices else "top"
                groups.setdefault(level, []).append(item)
            for level, members in groups.items():
                # the late and early views, and the latest late against the earliest early, which is not judged
                for view, late, early in (("late", 3, 3), ("early", 4, 4), ("late-early", 3, 4)):
                    if not members:
                        continue
                    earliest = min(members, key=lambda item: item[early])
                    latest = max(members, key=lambda item: item[late])
                    figures[(kind, level, view)] = {
                        "pins": len(members), "spread": latest[late] - earliest[early],
                        "earliest": (earliest[1], earliest[early]), "latest": (latest[1], latest[late])}
        return figures

    def judge_skew(self):
        figures = self.skew()
        for view in ("late", "early"):
            figure = figures.get(("flop", "all", view))
            if figure and figure["spread"] > SKEW_LIMIT:
                self.fail("skew", f"{CLOCK} {view} arrival at the flops spreads {figure['spread']:.2f} ps, "
                          f"more than {SKEW_LIMIT:.0f}, from {figure['earliest'][0]} to {figure['latest'][0]}")
        return figures


def parse_paths(path):
    """Startpoint, endpoint, group and slack of each path in a report_checks file; None if it cannot be read."""
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        text = handle.read()
    if "No paths found." in text:
        return []
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (end and group and slack):
            return None
        paths.append((float(slack.group(1)), start, end.group(1), group.group(1).strip()))
    return sorted(paths) if paths else None


def check_inputs(inputs, development):
    failures = []
    needed = [("tech", inputs["tech"]), ("slice netlist", inputs["slice_netlist"]),
              ("top netlist", inputs["top_netlist"]), ("slice SPEF", inputs["slice_spef"]), ("SDC", inputs["sdc"])]
    needed += [(f"SPEF of {name}", path) for name, path in inputs["instance_spef"].items()]
    for label, path in needed:
        if not os.path.isfile(path):
            failures.append(("input", f"the {label} {path} is missing"))
    if not os.path.isfile(inputs["top_spef"] or ""):
        if development:
            failures.append(("development", f"not signed off: the top's SPEF {inputs['top_spef']} is missing, "
                             "so the top's nets carry no parasitics (development run)"))
            inputs["top_spef"] = None
        else:
            failures.append(("input", f"the top SPEF {inputs['top_spef']} is missing"))
    if shutil.which("sta") is None:
        failures.append(("tool", "sta is not on the PATH"))
    return failures


def run_sessions(inputs, modes, corners, out, jobs, timeout):
    sessions = [Session(mode, corner, inputs, os.path.join(out, mode, corner)) for mode in modes for corner in corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for session in pool.map(lambda item: item.run(timeout), sessions):
            print(f"{session.name}: {session.seconds:.0f} s, {len(session.failures)} failures", flush=True)
    return sessions


def summarize(inputs, sessions, failures, out):
    def figure(value):
        if value is None:
            return "none", "", ""
        return f"{value[0]:.1f}", f"{value[1]:.1f}", str(value[2])

    lines = ["Flat timing of anomaly_detector with every copy of anomaly_slice, in ps (ends: violating endpoints)", ""]
    lines += [f"{label}: {inputs[key] or 'missing, development run'}" for key, label in (
        ("slice_netlist", "slice netlist"), ("top_netlist", "top netlist"), ("slice_spef", "slice SPEF"),
        ("top_spef", "top SPEF"), ("sdc", "SDC"))]
    lines += [f"SPEF of {name}: {path}" for name, path in inputs["instance_spef"].items()]
    lines.append("")
    header = ["mode", "corner"] + [f"{kind} {column}" for kind in KINDS for column in ("WNS", "TNS", "ends")]
    rows = [header]
    for session in sessions:
        row = [session.mode, session.corner]
        for kind in KINDS:
            row += list(figure(session.checks.get(kind))) if kind in session.checks else ["?", "?", "?"]
        rows.append(row)
    # one table for the data checks and one for the clock gating checks
    for columns in (range(0, 14), list(range(0, 2)) + list(range(14, 20))):
        widths = {index: max(len(row[index]) for row in rows) for index in columns}
        lines += ["  ".join(row[index].rjust(widths[index]) for index in columns).rstrip() for row in rows]
        lines.append("")

    lines += [f"Clock skew: the spread of {CLOCK} arrival at the clock pin of every flop of the top and of each",
              "slice copy, on its active edge, with the late derate (late, the setup view) and with the early",
              "derate (early, the hold view). Clock gates, fabric_clk flops and the SRAM macros are left out of the",
              "flop figures, and the macros' read and write clock pins are given apart. The limit of "
              f"{SKEW_LIMIT:.0f} ps binds the late and early",
              "figures of all flops; late-early, the latest late arrival against the earliest early one, is given",
              "for comparison with report_clock_latency and is not judged.", ""]
    skew_rows = [["mode", "corner", "pins", "level", "view", "count", "spread", "earliest", "latest"]]
    for session in sessions:
        for (kind, level, view), value in sorted(session.skew().items()):
            skew_rows.append([session.mode, session.corner, kind, level, view, str(value["pins"]),
                              f"{value['spread']:.1f}", f"{value['earliest'][1]:.1f} {value['earliest'][0]}",
                              f"{value['latest'][1]:.1f} {value['latest'][0]}"])
    widths = [max(len(row[index]) for row in skew_rows) for index in range(len(skew_rows[0]))]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in skew_rows]

    lines += ["", "Worst paths through a slice boundary (slack, startpoint, endpoint, path group)"]
    for session in sessions:
        for min_max, label in (("max", "setup"), ("min", "hold")):
            for slack, start, end, group in (session.crossings[min_max] or [])[:inputs["paths"]]:
                lines.append(f"{session.mode:10} {session.corner}  {label:5} {slack:9.1f}  {start}  {end}  {group}")

    lines += ["", "Annotation (drivers not fully annotated, by level) and macro clock pins"]
    for session in sessions:
        on_clock = sum(1 for clocks in session.macro_clocks.values() if CLOCK in clocks)
        lines.append(f"{session.mode:10} {session.corner}  top {session.unannotated['top']}, "
                     f"slices {session.unannotated['slice']}, physical-only black boxes "
                     f"{sum(session.black_boxes.values())}, macro clock pins {len(session.macro_clocks)} "
                     f"({on_clock} on {CLOCK}), {session.seconds:.0f} s")

    lines += ["", "Warnings of the sessions, other than black boxes of physical-only cells"]
    for session in sessions:
        for warning in session.warnings:
            lines.append(f"{session.mode:10} {session.corner}  {warning}")
        if not session.warnings:
            lines.append(f"{session.mode:10} {session.corner}  none")

    lines.append("")
    for kind, message in failures:
        lines.append(f"FAIL {message}")
    if any(kind == "development" for kind, _ in failures):
        lines.append("flat_timing: FAIL, not signed off (development inputs)")
    else:
        lines.append(f"flat_timing: {'FAIL' if failures else 'PASS'}")
    text = "\n".join(lines) + "\n"
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write(text)
    record = {"inputs": inputs, "failures": failures, "sessions": [
        {"mode": session.mode, "corner": session.corner, "seconds": session.seconds, "checks": session.checks,
         "crossings": session.crossings, "unannotated": session.unannotated, "black_boxes": session.black_boxes,
         "skew": {" ".join(key): value for key, value in session.skew().items()}} for session in sessions]}
    with open(os.path.join(out, "summary.json"), "w") as handle:
        json.dump(record, handle, indent=1)
    return text


def flat_timing(inputs, modes, corners, out, jobs, timeout, development, quiet=False):
    failures = check_inputs(inputs, development)
    sessions = []
    if not [kind for kind, _ in failures if kind != "development"]:
        sessions = run_sessions(inputs, modes, corners, out, jobs, timeout)
        for session in sessions:
            session.judge_skew()
            failures += session.failures
    text = summarize(inputs, sessions, failures, out)
    if not quiet:
        print(text, end="")
    return failures, sessions


def scaled_spef(source, target, factor):
    """A copy of a SPEF with every capacitance, total and coupling, scaled by factor."""
    section = None
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            fields = line.split()
            if line.startswith("*"):
                section = fields[0]
                if section == "*D_NET":
                    fields[2] = f"{float(fields[2]) * factor:.6g}"
                    line = " ".join(fields) + "\n"
            elif section == "*CAP" and fields:
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
            writer.write(line)
    return target


def spef_without_net(source, target, index):
    """A copy of a SPEF without its index-th D_NET section; returns the net's name."""
    names, dropped, count, skipping = {}, None, -1, False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("*D_NET"):
                count += 1
                skipping = count == index
                if skipping:
                    dropped = line.split()[1]
            elif count < 0 and re.match(r"\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            if not skipping:
                writer.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    return names.get(dropped, dropped)


def cut_period_sdc(source, target, period):
    with open(source) as handle:
        text = handle.read()
    changed = re.sub(r"\{func 1000 ", "{func %d " % period, text, count=1)
    if changed == text:
        raise SystemExit(f"the self-test cannot find the functional core period in {source}")
    with open(target, "w") as handle:
        handle.write(changed)
    return target


def self_test(inputs, out, jobs, timeout, development):
    """Each bad input must fail for its own reason, and the good input must pass."""
    os.makedirs(out, exist_ok=True)
    failures = check_inputs(dict(inputs), development)
    if [kind for kind, _ in failures if kind != "development"]:
        raise SystemExit(f"the self-test needs inputs that exist: {failures[0][1]}")

    cases = []
    missing = dict(inputs, top_netlist=os.path.join(out, "missing.v"))
    found = flat_timing(missing, ["func"], ["SS"], os.path.join(out, "missing_netlist"), 1, timeout, development,
                        True)[0]
    cases.append(("missing netlist", ("input",), any(kind == "input" for kind, _ in found), found))

    with open(inputs["top_netlist"]) as handle:
        instances = sorted(re.findall(r"^\s*%s\s+(\S+)\s*\(" % SLICE, handle.read(), re.M))
    if len(instances) < 2:
        raise SystemExit(f"the self-test finds {len(instances)} copies of {SLICE} in {inputs['top_netlist']}")
    inflated = scaled_spef(inputs["slice_spef"], os.path.join(out, "inflated.spef"), 10.0)
    dropped = spef_without_net(inputs["slice_spef"], os.path.join(out, "short.spef"), 100)
    variants = {
        "good": dict(inputs),
        "cut period": dict(inputs, sdc=cut_period_sdc(inputs["sdc"], os.path.join(out, "cut_period.sdc"), 600)),
        "inflated SPEF": dict(inputs, instance_spef={instances[-1]: inflated}),
        "unannotated net": dict(inputs, instance_spef={instances[1]: os.path.join(out, "short.spef")}),
    }
    print(f"self-test: the SPEF of {instances[-1]} has every capacitance times 10, that of {instances[1]} "
          f"lacks the net {dropped}, and the functional core period is cut to 600 ps", flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {name: pool.submit(flat_timing, variant, ["func"], ["SS"],
                                     os.path.join(out, name.replace(" ", "_")), 1, timeout, development, True)
                   for name, variant in variants.items()}
        results = {name: future.result()[0] for name, future in futures.items()}

    # a bad input is caught by a failure of its own kind that the good input does not show
    good = results.pop("good")
    expected = {"cut period": ("slack",), "inflated SPEF": ("slack", "skew"), "unannotated net": ("annotation",)}
    for name, found in results.items():
        new = [item for item in found if item[0] in expected[name] and item not in good]
        cases.append((name, expected[name], bool(new), found))

    missed = []
    for name, kind, caught, found in cases:
        print(f"self-test {name}: {'caught' if caught else 'MISSED'} ({' or '.join(kind)})")
        for failure_kind, message in found:
            if failure_kind in kind:
                print(f"  {message}")
        if not caught:
            missed.append(name)
    for kind, message in good:
        print(f"good input: FAIL {message}")
    if missed:
        print(f"flat_timing self-test: FAIL, missed {', '.join(missed)}")
        return 1
    if {kind for kind, _ in good} == {"development"}:
        print("flat_timing self-test: FAIL, not signed off (development inputs); every bad input caught")
        return 1
    if good:
        print("flat_timing self-test: FAIL, the good input does not pass, so only the bad inputs' failures are shown")
        return 1
    print("flat_timing self-test: PASS, every bad input caught and the good input passes")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--tech")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--top-netlist")
    parser.add_argument("--slice-spef")
    parser.add_argument("--top-spef")
    parser.add_argument("--instance-spef", action="append", default=[], metavar="INSTANCE=SPEF",
                        help="a SPEF for one copy in place of the slice SPEF")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", f"{TOP}.sdc"))
    parser.add_argument("--out")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--copies", type=int, default=4, help="copies of the slice expected in the top")
    parser.add_argument("--paths", type=int, default=10, help="worst paths through a slice boundary to list")
    parser.add_argument("--jobs", type=int, default=3, help="sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one session")
    parser.add_argument("--development", action="store_true",
                        help="accept a missing top SPEF, with a result that is never a pass")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()

    build = arguments.build
    inputs = {
        "tech": arguments.tech or os.path.join(build, "tech", "tech.tcl"),
        "slice_netlist": arguments.slice_netlist or os.path.join(build, SLICE, "6_final.v"),
        "top_netlist": arguments.top_netlist or os.path.join(build, TOP, "6_final.v"),
        "slice_spef": arguments.slice_spef or os.path.join(build, SLICE, "6_final.spef"),
        "top_spef": arguments.top_spef or os.path.join(build, TOP, "6_final.spef"),
        "sdc": arguments.sdc,
        "instance_spef": dict(item.split("=", 1) for item in arguments.instance_spef),
        "paths": arguments.paths,
        "copies": arguments.copies,
    }
    for key in ("tech", "slice_netlist", "top_netlist", "slice_spef", "top_spef", "sdc"):
        inputs[key] = os.path.abspath(inputs[key])
    inputs["instance_spef"] = {name: os.path.abspath(path) for name, path in inputs["instance_spef"].items()}
    out = os.path.abspath(arguments.out or os.path.join(build, "flat_timing"))

    if arguments.self_test:
        sys.exit(self_test(inputs, out, arguments.jobs, arguments.timeout, arguments.development))
    failures, _ = flat_timing(inputs, arguments.modes, arguments.corners, out, arguments.jobs, arguments.timeout,
                              arguments.development)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
