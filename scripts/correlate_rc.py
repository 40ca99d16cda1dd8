#!/usr/bin/env python3
"""Data path delay of the worst routed setup paths at SS, extracted against the fitted layer RC."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# the specification's correlation limit
DELAY_LIMIT_PCT = 5.0
SHARE_LIMIT_PCT = 95.0
PATH_COUNT = 1000


def fail(message):
    print("correlate_rc: FAIL: %s" % message)
    sys.exit(1)


# a pin that the estimate from the global routes cannot reach (EST-0026); it leaves that net's estimate short
MISSING_ROUTE = re.compile(r"^\[WARNING EST-0026\] Missing route to pin (\S+) in net (\S+)\.$")


def run(command, env, log, missing_routes=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, env=dict(os.environ, **env), stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode:
        fail("%s stopped with status %d, see %s" % (" ".join(command[:6]), result.returncode, log))

    # a warning in reading the parasitics or the endpoints would bias the comparison; only the global routes'
    # run, whose figure is printed and not held to the limit, may list pins without a route, and it lists them
    for line in open(log):
        match = MISSING_ROUTE.match(line.strip())
        if match and missing_routes is not None:
            missing_routes.append(match.groups())
        elif line.startswith(("[WARNING", "Warning:", "[ERROR", "Error:")):
            fail("%s: %s" % (log, line.strip()))


# the worst path to each endpoint; an endpoint in two path groups (the top's clocks) has a path in each
def read_paths(path):
    paths = {}
    starts = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                endpoint, startpoint, slack, delay = fields[0], fields[1], float(fields[2]), float(fields[3])
            except (IndexError, ValueError):
                fail("%s:%d: cannot read %r" % (path, number, line.rstrip("\n")))
            if len(fields) != 4 or delay <= 0 or (endpoint, startpoint) in starts:
                fail("%s:%d: cannot read %r" % (path, number, line.rstrip("\n")))
            starts.add((endpoint, startpoint))
            if endpoint not in paths or slack < paths[endpoint][1]:
                paths[endpoint] = (startpoint, slack, delay)
    return paths


# drivers without parasitics, and those with some of their pins left out, from report_parasitic_annotation
def read_unannotated(path):
    lines = open(path).read().splitlines()
    sections = {"unannotated": None, "partially unannotated": None}
    current = None
    for number, line in enumerate(lines, 1):
        match = re.match(r"^Found \d+ (unannotated|partially unannotated) drivers\.$", line)
        if match:
            current = match.group(1)
            sections[current] = []
        elif line.startswith(" ") and current:
            sections[current].append(line.strip())
        else:
            fail("%s:%d: cannot read %r" % (path, number, line))
    if None in sections.values():
        fail("%s has no full annotation report" % path)
    return sorted(sections["unannotated"]), sorted(sections["partially unannotated"])


# the driving pins of the named nets in a SPEF written by routed_wires.py, names without their escapes
def read_drivers(path, nets):
    names = {}
    drivers = {}
    net = None
    for line in open(path):
        fields = line.split()
        if net is None and len(fields) == 2 and re.match(r"^\*\d+$", fields[0]):
            names[fields[0]] = fields[1].replace("\\", "")
        elif fields[:1] == ["*D_NET"]:
            net = names.get(fields[1], fields[1])
        elif net in nets and len(fields) > 2 and (fields[0], fields[2]) == ("*I", "O"):
            instance, pin = fields[1].rsplit(":", 1)
            drivers.setdefault(net, []).append((names.get(instance, instance) + "/" + pin).replace("\\", ""))
        elif net in nets and len(fields) > 2 and (fields[0], fields[2]) == ("*P", "I"):
            drivers.setdefault(net, []).append(fields[1].replace("\\", ""))
    return drivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default="anomaly_slice")
    parser.add_argument("--database", help="routed database, build/LEVEL/6_final.odb by default")
    parser.add_argument("--spef", help="its OpenRCX extraction, build/LEVEL/6_final.spef by default")
    parser.add_argument("--layer-rc", default="flow/tech/layer_rc.tcl")
    parser.add_argument("--tech", default="build/tech/tech.tcl")
    parser.add_argument("--sdc", help="constraints/LEVEL.sdc by default")
    parser.add_argument("--slice", default="anomaly_slice")
    parser.add_argument("--slice-views", default="build/anomaly_slice/abstract", help="the slice's Liberty for the top")
    parser.add_argument("--work", help="build/rc/LEVEL by default")
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()
    database = args.database or "build/%s/6_final.odb" % args.level
    spef = args.spef or "build/%s/6_final.spef" % args.level
    sdc = args.sdc or "constraints/%s.sdc" % args.level
    work = args.work or "build/rc/%s" % args.level
    for path in (database, spef, args.layer_rc, args.tech, sdc):
        if not os.path.isfile(os.path.join(ROOT, path)):
            fail("%s is missing" % path)
    os.makedirs(os.path.join(ROOT, work), exist_ok=True)

    openroad = ["openroad", "-exit", "-no_init", "-threads", str(args.threads)]
    session = {"TECH": args.tech, "INPUT": database, "SDC": sdc, "LEVEL": args.level, "SLICE": args.slice,
               "SLICE_VIEWS": args.slice_views}
    files = {name: os.path.join(work, name) for name in ("extracted.txt", "endpoints.txt", "fitted.spef", "fitted.txt",
                                                          "global_route.txt")}

    # worst path to each endpoint with the extraction, then the same endpoints with the layer RC
    run(openroad + ["flow/rc/path_delays.tcl"],
        dict(session, SPEF=spef, COUNT=str(PATH_COUNT), OUTPUT=files["extracted.txt"],
             UNANNOTATED=os.path.join(work, "extracted_unannotated.txt")), os.path.join(ROOT, work, "extracted.log"))
    worst = sorted(read_paths(os.path.join(ROOT, files["extracted.txt"])).items(), key=lambda item: item[1][1])
    extracted = dict(worst[:PATH_COUNT])
    if len(extracted) != PATH_COUNT:
        fail("%d setup paths with the extraction, not %d" % (len(extracted), PATH_COUNT))
    with open(os.path.join(ROOT, files["endpoints.txt"]), "w") as handle:
        handle.write("\n".join(extracted) + "\n")

    run(["openroad", "-python", "-exit", "-no_init", "-threads", "1", "flow/rc/routed_wires.py", database,
         "--spef", files["fitted.spef"], "--layer-rc", args.layer_rc], {}, os.path.join(ROOT, work, "fitted_spef.log"))
    run(openroad + ["flow/rc/path_delays.tcl"],
        dict(session, SPEF=files["fitted.spef"], ENDPOINTS=files["endpoints.txt"], OUTPUT=files["fitted.txt"],
             UNANNOTATED=os.path.join(work, "fitted_unannotated.txt")), os.path.join(ROOT, work, "fitted.log"))
    missing_routes = []
    run(openroad + ["flow/rc/path_delays.tcl"],
        dict(session, LAYER_RC=args.layer_rc, ENDPOINTS=files["endpoints.txt"], OUTPUT=files["global_route.txt"],
             UNANNOTATED=os.path.join(work, "global_route_unannotated.txt")), os.path.join(ROOT, work, "global_route.log"),
        missing_routes)

    unannotated, partial = read_unannotated(os.path.join(ROOT, work, "extracted_unannotated.txt"))
    missing_nets = set(net.replace("\\", "") for pin, net in missing_routes)
    route_drivers = read_drivers(os.path.join(ROOT, files["fitted.spef"]), missing_nets) if missing_nets else {}
    allowed = set(driver for drivers in route_drivers.values() for driver in drivers)
    for name in ("fitted", "global_route"):
        other, other_partial = read_unannotated(os.path.join(ROOT, work, name + "_unannotated.txt"))
        if other != unannotated:
            fail("%d drivers without parasitics with the %s RC, %d with the extraction" % (len(other), name.replace("_", " "), len(unannotated)))
        # the driver of a net with a pin that the global routes miss may be partly annotated there, and only there
        extra = set(driver.replace("\\", "") for driver in set(other_partial) - set(partial))
        if set(partial) - set(other_partial) or extra - (allowed if name == "global_route" else set()):
            fail("%d drivers partly without parasitics with the %s RC, %d with the extraction" % (len(other_partial), name.replace("_", " "), len(partial)))

    # a pin without a route leaves its net's driver partly annotated, neither whole nor missing
    route_partial = set(driver.replace("\\", "") for driver in other_partial)
    for pin, net in missing_routes:
        drivers = route_drivers.get(net.replace("\\", ""))
        if not drivers:
            fail("EST-0026 names %s in %s, a net without a driver in the routed wires' parasitics" % (pin, net))
        if not set(drivers) & route_partial:
            fail("EST-0026 names %s in %s, but its driver %s is not partly annotated on the global routes" % (pin, net, " ".join(drivers)))

    print("correlate_rc: %s, %d worst setup paths at SS, extraction %s, layer RC %s" % (database, PATH_COUNT, spef, args.layer_rc))
    print("%-24s %8s %10s %10s %10s" % ("layer RC on", "within", "mean", "lowest", "highest"))
    # the global routes' share is printed beside the limit, not held to it, because their detours and tree shapes
    # differ from the routed wires' whatever the layer RC
    failures = []
    for name, label in (("fitted.txt", "routed wires"), ("global_route.txt", "global routes")):
        estimated = read_paths(os.path.join(ROOT, files[name]))
        missing = [endpoint for endpoint in extracted if endpoint not in estimated]
        if missing:
            fail("%d endpoints have no path on the %s, the first %s" % (len(missing), label, missing[0]))
        errors = sorted(((estimated[endpoint][2] - path[2]) / path[2] * 100, endpoint) for endpoint, path in extracted.items())
        within = 100.0 * sum(1 for error, endpoint in errors if abs(error) <= DELAY_LIMIT_PCT) / len(errors)
        mean = sum(error for error, endpoint in errors) / len(errors)
        print("%-24s %7.1f%% %+9.2f%% %+9.2f%% %+9.2f%%" % (label if label == "routed wires" else label + ", no limit", within, mean, errors[0][0], errors[-1][0]))
        worst = max(errors, key=lambda item: abs(item[0]))
        print("%-24s worst %s, %.1f ps extracted, %+.2f%%" % ("", worst[1], extracted[worst[1]][2], worst[0]))
        if label != "routed wires" and missing_routes:
            print("%-24s %d pins without a global route, their nets' estimate short: %s" % (
                "", len(missing_routes), ", ".join("%s in %s" % pin for pin in missing_routes)))
        if within < SHARE_LIMIT_PCT and label == "routed wires":
            failures.append("%.1f%% of the paths within %g%% on the %s, under %g%%" % (within, DELAY_LIMIT_PCT, label, SHARE_LIMIT_PCT))

    if failures:
        fail("; ".join(failures))
    print("correlate_rc: PASS")


if __name__ == "__main__":
    main()
