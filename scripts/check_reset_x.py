#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import tempfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "reset_x" / "reset_x_tb.sv"
TIME_LIMIT = 60.0
MINIMUM_RELEASE = 13

OUTPUTS = ["out_valid", "out_alarm", "out_tracked", "ahb_readyout", "ahb_resp", "ahb_irq"]
for slice_index in range(4):
    for port in ["mark_alarm", "record_valid", "host_done", "status_busy", "status_overrun"]:
        OUTPUTS.append(f"u_slice{slice_index}.{port}")

# The fault drops the reset term from the displacement gates. Their flops then
# keep the power-up value through a reset, and every lookup reads an unknown set.
MUTANT_FILE = "rtl/top_ingress.sv"
MUTANT_FROM = ".enable      (reset | (disp_write_q & (disp_group_q == 8'(index)))),"
MUTANT_TO = ".enable      ((disp_write_q & (disp_group_q == 8'(index)))),"
MUTANT_SEEN = "out_tracked"

# iverilog notes on this RTL that do not change the simulation
COMPILE_NOTES = [
    re.compile(r"sorry: constant selects in always_\* processes are not (fully|currently) supported"),
    re.compile(r"warning: System task \(\$error\) cannot be synthesized in an always_ff process"),
]

OUTPUT_LINE = re.compile(r"^output (\S+)\s+(core_clk|fabric_clk)\s+(known|unknown) in (\d+) of (\d+) samples")
INFO_LINE = re.compile(r"^(descriptors|sweeps) ")
ERROR_LINE = re.compile(r"^error: ")
VERDICT_LINE = re.compile(r"^bench (PASS|FAIL)$")
FINISH_LINE = re.compile(r"^\S+:\d+: \$finish called at \d+")
ASSERTION_LINE = re.compile(r"^(ERROR|WARNING|FATAL): ")
ASSERTION_DETAIL = re.compile(r"^\s+Time: \d+\s+Scope: ")


def source_files(tree):
    design = json.loads((tree / "designs" / "anomaly_detector.json").read_text())
    files = [tree / name for name in design["files"]]
    files += sorted((tree / "rtl" / "macros").glob("*.sv"))
    includes = [f"-I{tree / name}" for name in design.get("inc", [])]
    return files, includes


def remaining(deadline):
    return max(1.0, deadline - time.monotonic())


def run_check(tree, deadline):
    """Compile and run the bench on the RTL of tree; return (passed, unknown outputs)."""
    for tool in ["iverilog", "vvp"]:
        if shutil.which(tool) is None:
            print(f"missing tool: {tool}")
            return False, []

    # the bench was brought up on release 13, so an older release is refused
    # rather than trusted
    probe = subprocess.run(["iverilog", "-V"], capture_output=True, text=True, timeout=remaining(deadline))
    version = re.search(r"Icarus Verilog version (\d+)\.\d+", probe.stdout + probe.stderr)
    if version is None or int(version.group(1)) < MINIMUM_RELEASE:
        print(f"iverilog {MINIMUM_RELEASE} or later is needed, found: {(probe.stdout + probe.stderr).splitlines()[:1]}")
        return False, []

    files, includes = source_files(tree)
    missing = [str(path) for path in files + [BENCH] if not path.is_file()]
    if missing:
        for path in missing:
            print(f"missing file: {path}")
        return False, []

    with tempfile.TemporaryDirectory(prefix="reset_x_") as work:
        image = Path(work) / "reset_x_tb.vvp"
        command = ["iverilog", "-g2012", "-s", "reset_x_tb", "-o", str(image)] + includes
        command += [str(path) for path in files] + [str(BENCH)]
        try:
            compiled = subprocess.run(command, capture_output=True, text=True, timeout=remaining(deadline))
        except subprocess.TimeoutExpired:
            print("compile timed out")
            return False, []
        notes = 0
        for line in (compiled.stdout + compiled.stderr).splitlines():
            if any(pattern.search(line) for pattern in COMPILE_NOTES):
                notes += 1
            else:
                print(f"iverilog: {line}")
        if compiled.returncode != 0 or not image.is_file():
            print(f"compile failed with exit code {compiled.returncode}")
            return False, []
        print(f"compiled {len(files)} RTL files and the bench ({notes} known iverilog notes)")

        try:
            simulated = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True,
                                       timeout=remaining(deadline), cwd=work)
        except subprocess.TimeoutExpired:
            print("simulation timed out")
            return False, []

    passed = True
    seen = {}
    verdict = None
    for line in simulated.stdout.splitlines() + simulated.stderr.splitlines():
        match = OUTPUT_LINE.match(line)
        if match:
            print(line)
            name = match.group(1)
            if name in seen:
                print(f"output {name} reported twice")
                passed = False
            seen[name] = match.group(3) == "known" and int(match.group(4)) > 0
            continue
        match = VERDICT_LINE.match(line)
        if match:
            print(line)
            verdict = match.group(1)
            continue
        if INFO_LINE.match(line) or ERROR_LINE.match(line):
            print(line)
            continue
        if FINISH_LINE.match(line):
            continue
        if ASSERTION_LINE.match(line) or ASSERTION_DETAIL.match(line):
            print(f"assertion: {line.strip()}")
            passed = False
            continue
        print(f"unparsed line: {line}")
        passed = False

    if simulated.returncode != 0:
        print(f"simulation exited with code {simulated.returncode}")
        passed = False
    for name in OUTPUTS:
        if name not in seen:
            print(f"output {name} not reported")
            passed = False
    unknown = [name for name in OUTPUTS if not seen.get(name, False)]
    if unknown or verdict != "PASS":
        passed = False
    return passed, unknown


def self_test(deadline):
    with tempfile.TemporaryDirectory(prefix="reset_x_mutant_") as work:
        tree = Path(work)
        shutil.copytree(ROOT / "rtl", tree / "rtl")
        shutil.copytree(ROOT / "designs", tree / "designs")
        target = tree / MUTANT_FILE
        text = target.read_text()
        if text.count(MUTANT_FROM) != 1:
            print(f"the gate enable to patch was not found exactly once in {MUTANT_FILE}")
            return False
        target.write_text(text.replace(MUTANT_FROM, MUTANT_TO))
        print(f"patched a copy of {MUTANT_FILE}: the displacement gates lose the reset term")
        passed, unknown = run_check(tree, deadline)
    if passed:
        print("the check passed on the faulty copy")
        return False
    if MUTANT_SEEN not in unknown:
        print(f"the check failed, but not with {MUTANT_SEEN} unknown")
        return False
    print(f"the check failed on the faulty copy with {', '.join(unknown)} unknown, as expected")
    return True


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of anomaly_detector")
    parser.add_argument("--self-test", action="store_true",
                        help="run on a copy of the RTL with a gate enable that lacks the reset, and expect a failure")
    arguments = parser.parse_args()
    deadline = time.monotonic() + TIME_LIMIT

    if arguments.self_test:
        passed = self_test(deadline)
        print(f"reset-x self-test {'PASS' if passed else 'FAIL'}")
    else:
        passed, _ = run_check(ROOT, deadline)
        print(f"reset-x {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
