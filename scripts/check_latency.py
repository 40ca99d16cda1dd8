import argparse
import glob
import os
import re
import sys

TOP = "anomaly_detector"

# the specification's descriptor latency, fixed and at most 12 cycles
LATENCY_LIMIT = 12

# the lines that the testbench must print at the end of a run that checked descriptors, with the
# least and the most core cycles seen from in_valid to out_valid over that run's descriptors
MIN_LINE = re.compile(r"^FIGURE descriptor_latency_min_cycles (\S+)$")
MAX_LINE = re.compile(r"^FIGURE descriptor_latency_max_cycles (\S+)$")
CHECKED_LINE = re.compile(r"^checked (\d+) descriptors$")


def read_run(path):
    """The run's latency figures, checked descriptors and verdict, and what is wrong with them."""
    with open(path, errors="replace") as handle:
        lines = [line.strip() for line in handle]
    problems = []
    figures = {}
    for name, pattern in (("min", MIN_LINE), ("max", MAX_LINE), ("checked", CHECKED_LINE)):
        found = [match.group(1) for match in map(pattern.match, lines) if match]
        if len(found) > 1:
            problems.append(f"{len(found)} {name} lines")
        if found:
            try:
                figures[name] = int(found[-1])
            except ValueError:
                problems.append(f"the {name} line does not give a whole number of cycles: {found[-1]}")
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    passed = bool(verdicts) and verdicts[-1] == "BENCH PASS" and not any(v.startswith("BENCH FAIL") for v in verdicts)
    if not passed:
        problems.append("the run did not pass, so its latency is not judged")
    if "checked" not in figures:
        problems.append("no 'checked N descriptors' line")
    elif figures["checked"] > 0:
        for name in ("min", "max"):
            if name not in figures:
                problems.append(f"no 'FIGURE descriptor_latency_{name}_cycles N' line, though it checked "
                                f"{figures['checked']} descriptors")
    return figures, problems


def check(paths):
    failures = []
    latencies = {}
    if not paths:
        return ["no bench log found"], latencies
    for path in paths:
        figures, problems = read_run(path)
        name = os.path.basename(path)
        failures += [f"{name}: {problem}" for problem in problems]
        if "min" in figures and "max" in figures:
            latencies[name] = (figures["min"], figures["max"], figures.get("checked", 0))
            print(f"{name}: latency {figures['min']} to {figures['max']} cycles over {figures.get('checked', 0)} "
                  "descriptors")
        elif figures.get("checked") == 0:
            print(f"{name}: no descriptor checked")
    if not latencies and not failures:
        failures.append("no run checked a descriptor")
    for name, (least, most, _) in latencies.items():
        if least != most:
            failures.append(f"{name}: the latency varies from {least} to {most} cycles")
        if most > LATENCY_LIMIT:
            failures.append(f"{name}: latency of {most} cycles, more than {LATENCY_LIMIT}")
    values = {value for least, most, _ in latencies.values() for value in (least, most)}
    if len(values) > 1:
        failures.append(f"the runs give different latencies: {' '.join(str(value) for value in sorted(values))} "
                        "cycles")
    return failures, latencies


def self_test(folder):
    """Bench logs written here: the good set must pass and every bad one fail."""
    def run(latencies, checked=5000, verdict="BENCH PASS"):
        lines = []
        if latencies is not None:
            lines += [f"FIGURE descriptor_latency_min_cycles {latencies[0]}",
                      f"FIGURE descriptor_latency_max_cycles {latencies[1]}"]
        return "\n".join(lines + ["FIGURE cycles 60823", f"checked {checked} descriptors", verdict]) + "\n"

    cases = {
        "good": [run((10, 10)), run((10, 10), checked=0)],
        "varying": [run((10, 10)), run((10, 11))],
        "over limit": [run((13, 13))],
        "runs apart": [run((10, 10)), run((11, 11))],
        "missing line": [run((10, 10)), run(None)],
        "failed run": [run((10, 10), verdict="BENCH FAIL 1 errors")],
        "no logs": [],
    }
    missed = []
    for case, runs in cases.items():
        case_folder = os.path.join(folder, case.replace(" ", "_"))
        os.makedirs(case_folder, exist_ok=True)
        for old in glob.glob(os.path.join(case_folder, "*.log")):
            os.remove(old)
        paths = []
        for index, text in enumerate(runs):
            paths.append(os.path.join(case_folder, f"run.test=case{index}.log"))
            with open(paths[-1], "w") as handle:
                handle.write(text)
        failures, _ = check(paths)
        if case == "good":
            verdict = "passes" if not failures else "FAILS"
            ok = not failures
        else:
            verdict = "caught" if failures else "MISSED"
            ok = bool(failures)
        print(f"self-test {case}: {verdict}")
        for failure in failures:
            print(f"  {failure}")
        if not ok:
            missed.append(case)
    return missed


parser = argparse.ArgumentParser()
parser.add_argument("--logs", nargs="*", help="bench run logs, by default those of the top's last signoff run")
parser.add_argument("--build", default="build")
parser.add_argument("--self-test", metavar="FOLDER", help="write the self-test's logs here and judge them")
arguments = parser.parse_args()

if arguments.self_test:
    missed = self_test(arguments.self_test)
    print(f"check_latency self-test: {'FAIL, missed ' + ', '.join(missed) if missed else 'PASS, every case judged right'}")
    sys.exit(1 if missed else 0)

patterns = arguments.logs or [os.path.join(arguments.build, "signoff", TOP, "bench", "run.*.log")]
paths = sorted({path for pattern in patterns for path in glob.glob(pattern)})
print(f"check_latency on {len(paths)} bench logs from {' '.join(patterns)}")
failures, latencies = check(paths)
for failure in failures:
    print(f"FAIL {failure}")
print(f"check_latency: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
