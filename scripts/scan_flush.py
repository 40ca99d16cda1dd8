#!/usr/bin/env python3
"""Scan shift simulation through every chain of the placed slice and top, with the slice's netlist inside the top."""

import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SUPPORT_DIR = os.path.join(ROOT, "tests", "scan_flush")
SLICE = "anomaly_slice"
TOP = "anomaly_detector"
SHIFT_PERIOD_NS = 10
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]

# cycles of zeros behind the walking one, and of stimulus beyond the longest chain
WALK_GAP = 64
MARGIN = 64

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--build", default=os.environ.get("BUILD", "build"))
parser.add_argument("--slice-db")
parser.add_argument("--top-db")
parser.add_argument("--out", help="folder for netlists, benches and responses (default BUILD/scan_flush)")
parser.add_argument("--threads", type=int, default=int(os.environ.get("NUM_THREADS", "4")))
parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
parser.add_argument("--self-test", action="store_true",
                    help="simulate two broken copies of the slice netlist and trace edited copies of both databases,"
                         " and expect each to fail")
arguments = parser.parse_args()
slice_db = arguments.slice_db or os.path.join(arguments.build, SLICE, "3_place.odb")
top_db = arguments.top_db or os.path.join(arguments.build, TOP, "3_place.odb")
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}", flush=True)


def run(command, log, cwd=None):
    """Run a tool with its output in log; a non-zero exit, a missing tool or a time-out returns False."""
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                    timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"{os.path.basename(command[0])} timed out after {arguments.timeout} s, see {log}")
        return False
    except OSError as error:
        fail(f"{command[0]} did not start: {error}")
        return False
    print(f"  {os.path.basename(command[0])} {os.path.basename(log)}: {time.monotonic() - start:.1f} s, exit {result.returncode}",
          flush=True)
    return result.returncode == 0


# tools and models
for tool in ("openroad", "iverilog", "vvp"):
    if shutil.which(tool) is None:
        sys.exit(f"FAIL: {tool} is not on PATH")
kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell")
kit_files = [os.path.join(kit, name) for name in KIT_MODELS]
own_models = [os.path.join(SUPPORT_DIR, "cells.v")] + sorted(
    os.path.join(ROOT, "rtl", "macros", name) for name in os.listdir(os.path.join(ROOT, "rtl", "macros")))
for path in kit_files + own_models + [slice_db, top_db]:
    if not os.path.isfile(path):
        sys.exit(f"FAIL: {path} is missing")

work = arguments.out or os.path.join(arguments.build, "scan_flush")
os.makedirs(work, exist_ok=True)
started = time.monotonic()


def trace(level, database, *extra):
    """Chains from the placed database, and the netlist written from it."""
    folder = os.path.join(work, level)
    os.makedirs(folder, exist_ok=True)
    chains = os.path.join(folder, "chains.json")
    netlist = os.path.join(folder, f"{level}.v")
    for path in (chains, netlist):
        if os.path.exists(path):
            os.remove(path)
    command = ["openroad", "-exit", "-no_init", "-threads", str(arguments.threads), "-python",
               os.path.join(SUPPORT_DIR, "trace_chains.py"), database, chains, netlist, *extra]
    passed = run(command, os.path.join(folder, "trace.log"))
    with open(os.path.join(folder, "trace.log")) as handle:
        for line in handle:
            if line.startswith(("swapped", "left")):
                print(f"  {line.rstrip()}")
    if not (os.path.isfile(chains) and os.path.isfile(netlist)):
        sys.exit(f"FAIL: the chain trace of {level} wrote no chains or netlist, see {folder}/trace.log")
    with open(chains) as handle:
        record = json.load(handle)
    if not passed and not record["errors"]:
        fail(f"the chain trace of {level} failed, see {folder}/trace.log")
    return record, netlist


def model_netlist(source, target):
    """Map every flavour to the kit's RVT model of the same cell, since the flavours share their functions, and every
    drive of the scan flop and the clock gate to the one model of each in cells.v."""
    cell = re.compile(r"^ (\w+)_ASAP7_75t_(?:L|SL|R) ")
    drive = re.compile(r"^ (SDFH|ICG)x\w+_ASAP7_75t_R ")
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            line = cell.sub(r" \1_ASAP7_75t_R ", line)
            writer.write(drive.sub(r" \1x1_ASAP7_75t_R ", line))
    return target


def stimulus(chains, cycles):
    """A walking one, then a pseudo-random sequence of its own for each chain, then zeros to flush it."""
    longest = max(chain["length"] for chain in chains.values())
    streams = {}
    for key in chains:
        generator = random.Random(1000 + int(key))
        walk = [1] + [0] * WALK_GAP
        sequence = [generator.randint(0, 1) for _ in range(longest + MARGIN)]
        streams[key] = (walk + sequence + [0] * cycles)[:cycles]
    return streams


def testbench(path, design, ports, clocks, width, cycles, stimulus_file, response_file):
    connections = []
    for name in sorted({port["name"].split("[")[0] for port in ports}):
        direction = next(port["direction"] for port in ports if port["name"].split("[")[0] == name)
        if name in clocks:
            connections.append(f"    .{name}({name})")
        elif name == "scan_en":
            connections.append(f"    .{name}(1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction == "INPUT":
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f"    .{name}()")
    half = SHIFT_PERIOD_NS // 2
    lines = ["// generated by scripts/scan_flush.py", "`timescale 1ns/10ps", "", "module scan_flush_tb;", ""]
    lines += [f"  reg {clock} = 1'b0;" for clock in clocks]
    lines += [f"  reg [{width - 1}:0] scan_in = '0;",
              f"  wire [{width - 1}:0] scan_out;",
              f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
              "  integer cycle;",
              "  integer response;",
              "",
              f"  {design} dut (",
              ",\n".join(connections),
              "  );",
              ""]
    lines += [f"  always #{half} {clock} = ~{clock};" for clock in clocks]
    # drive 1 ns after the falling edge and sample 1 ns before the rising one
    lines += ["",
              "  initial begin",
              f'    $readmemb("{stimulus_file}", pattern);',
              f'    response = $fopen("{response_file}", "w");',
              "    #1;",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      scan_in = pattern[cycle];",
              f"      #{half - 2};",
              '      $fdisplay(response, "%b", scan_out);',
              f"      #{half + 2};",
              "    end",
              '    $fdisplay(response, "end");',
              "    $fclose(response);",
              "    $finish;",
              "  end",
              "",
              "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def simulate(name, level, netlists, record):
    """Compile and run one shift simulation; returns the response of each chain, or None."""
    folder = os.path.join(work, name)
    os.makedirs(folder, exist_ok=True)
    chains = record["chains"]
    if not chains:
        fail(f"{name}: the database gives no chain to simulate")
        return None
    width = max(int(key) for key in chains) + 1
    longest = max(chain["length"] for chain in chains.values())
    cycles = 1 + WALK_GAP + longest + MARGIN + longest + MARGIN
    streams = stimulus(chains, cycles)
    clocks = sorted({clock for chain in chains.values() for clock in chain["clocks"]})

    with open(os.path.join(folder, "stimulus.txt"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[str(bit)][cycle]) if str(bit) in streams else "0"
                                 for bit in reversed(range(width))) + "\n")
    response_file = os.path.join(folder, "response.txt")
    if os.path.exists(response_file):
        os.remove(response_file)
    bench = os.path.join(folder, "scan_flush_tb.sv")
    testbench(bench, level, record["ports"], clocks, width, cycles, os.path.abspath(os.path.join(folder, "stimulus.txt")),
              os.path.abspath(response_file))

    models = [model_netlist(path, os.path.join(folder, os.path.basename(path)[:-2] + "_rvt.v")) for path in netlists]
    program = os.path.join(folder, "scan_flush.vvp")
    command = ["iverilog", "-g2012", "-o", program, "-s", "scan_flush_tb", bench, *models, *own_models]
    for path in kit_files:
        command += ["-l", path]
    if not run(command, os.path.join(folder, "compile.log")):
        fail(f"{name}: compile error, see {folder}/compile.log")
        return None
    if not run(["vvp", "-n", program], os.path.join(folder, "simulate.log")):
        fail(f"{name}: the simulation failed, see {folder}/simulate.log")
        return None

    with open(response_file) as handle:
        lines = handle.read().split()
    if len(lines) != cycles + 1 or lines[-1] != "end" or any(len(line) != width for line in lines[:-1]):
        fail(f"{name}: the response has {len(lines)} lines, not {cycles} and an end mark")
        return None
    response = {key: [line[width - 1 - int(key)] for line in lines[:-1]] for key in chains}
    return {"streams": streams, "response": response, "cycles": cycles}


def measure(streams, key, response):
    """Delay, inversion and source chain at which the response repeats a stream, found from the walking one."""
    cycles = len(response)
    first = None
    sources = [key] + [other for other in streams if other != key]
    for delay in range(cycles - WALK_GAP):
        head = response[delay]
        if head not in "01":
            continue
        tail = response[delay + 1:delay + 1 + WALK_GAP]
        if any(value == head or value not in "01" for value in tail) or len(set(tail)) != 1:
            continue
        inversion = 1 - int(head)
        for source in sources:
            stream = streams[source]
            mismatches = [cycle for cycle in range(delay, cycles) if response[cycle] != str(stream[cycle - delay] ^ inversion)]
            if first is None:
                first = (delay, inversion, source, mismatches)
            if not mismatches:
                return delay, inversion, source, mismatches
    return first


def judge(name, record, result):
    """Problems of each chain, with a table of database against measured length and inversion."""
    problems = {}
    rows = []
    for key, chain in sorted(record["chains"].items(), key=lambda item: int(item[0])):
        length = chain["length"]
        parity = chain["inversions"] % 2
        response = result["response"][key]
        unknown = next((cycle for cycle in range(length, result["cycles"]) if response[cycle] not in "01"), None)
        found = measure(result["streams"], key, response)
        found_problems = []
        if found is None:
            measured, inversion = "none", "-"
            found_problems.append("no walking one seen")
        else:
            delay, seen_parity, source, mismatches = found
            measured, inversion = str(delay), "odd" if seen_parity else "even"
            if source != key:
                found_problems.append(f"carries the pattern of scan_in[{source}]")
            if mismatches:
                found_problems.append(f"{len(mismatches)} bits differ from cycle {mismatches[0]}")
            if delay != length:
                found_problems.append(f"length {delay} against {length} in the database")
            if seen_parity != parity:
                found_problems.append("inversion differs from the database")
        if unknown is not None:
            found_problems.append(f"X or Z from cycle {unknown}")
        problems[key] = found_problems
        rows.append((key, " ".join(chain["clocks"]), str(length), measured, "odd" if parity else "even", inversion,
                     "pass" if not found_problems else "FAIL"))
    print(f"\n{name}: {record['scan_flops']} scan flops of its own, {result['cycles']} shift cycles at {SHIFT_PERIOD_NS} ns")
    header = ("chain", "clock", "database", "measured", "inversion", "seen", "result")
    print("  " + "".join(f"{text:<12}" for text in header))
    for row in rows:
        print("  " + "".join(f"{text:<12}" for text in row))
    for key, found_problems in problems.items():
        for problem in found_problems:
            print(f"  chain {key}: {problem}")
    return problems


# chains from the databases, the slice's first so that the top can follow chains through it
print(f"tracing chains in {slice_db} and {top_db}", flush=True)
slice_extra = []
top_extra = []
if arguments.self_test:
    slice_extra = ["--swap-netlist", os.path.join(work, SLICE, "swapped.v"),
                   "--break-netlist", os.path.join(work, SLICE, "broken.v"), "--unbalance"]
    top_extra = ["--unbalance", "--end-on-sync"]
slice_record, slice_netlist = trace(SLICE, slice_db, *slice_extra)
top_record, top_netlist = trace(TOP, top_db, "--block-chains", f"{SLICE}={os.path.join(work, SLICE, 'chains.json')}",
                                *top_extra)
records = [slice_record, top_record]
jobs = {SLICE: (SLICE, [slice_netlist], slice_record)}
if arguments.self_test:
    jobs["self_test_swapped"] = (SLICE, [os.path.join(work, SLICE, "swapped.v")], slice_record)
    jobs["self_test_broken"] = (SLICE, [os.path.join(work, SLICE, "broken.v")], slice_record)
else:
    jobs[TOP] = (TOP, [top_netlist, slice_netlist], top_record)
for record in records:
    for error in record["errors"]:
        fail(f"{record['design']} database: {error}")

print(f"simulating {', '.join(jobs)}, up to {arguments.threads} at once", flush=True)
with ThreadPoolExecutor(max_workers=max(1, min(arguments.threads, len(jobs)))) as pool:
    futures = {name: pool.submit(simulate, name, *job) for name, job in jobs.items()}
results = {name: future.result() for name, future in futures.items()}
problems = {name: judge(name, jobs[name][2], result) for name, result in results.items() if result is not None}
elapsed = time.monotonic() - started

if not arguments.self_test:
    for name, chains in problems.items():
        for key, found_problems in chains.items():
            for problem in found_problems:
                fail(f"{name} chain {key}: {problem}")
    verdict = "SCAN FLUSH PASS" if not failures else f"{len(failures)} failures, SCAN FLUSH FAIL"
    print(f"\nscan flush in {elapsed:.0f} s: {verdict}")
    sys.exit(1 if failures else 0)

# the broken copies must fail on the chains they break, and only there, while the netlist they come from passes
expected = {"self_test_swapped": {"0": "pattern of scan_in[1]", "1": "pattern of scan_in[0]"}, "self_test_broken": {"2": "X or Z"}}
if SLICE not in problems or any(problems[SLICE].values()):
    fail("the unmodified slice netlist does not pass, so the broken copies show nothing")
for name, chains in expected.items():
    if name not in problems:
        continue
    for key, found_problems in problems[name].items():
        if key in chains and not any(chains[key] in problem for problem in found_problems):
            fail(f"{name}: chain {key} was broken but did not fail with '{chains[key]}'")
        if key not in chains and found_problems:
            fail(f"{name}: chain {key} was left intact but failed")

# the database edits must break the chain rules, and nothing else, where the unmodified databases pass
rules = {"unbalance": " differ by ", "end_on_sync": "the first stage of a synchronizer"}
for record, names in ((slice_record, ["unbalance"]), (top_record, ["unbalance", "end_on_sync"])):
    for name in names:
        change = record["changes"].get(name)
        if change is None or not change["errors"]:
            fail(f"{record['design']} {name}: the chain trace did not fail after the edit"
                 f" ({change['edit'] if change else 'not made'})")
            continue
        print(f"{record['design']} {name}: {change['edit']}")
        for error in change["errors"]:
            print(f"  {error}")
            if rules[name] not in error:
                fail(f"{record['design']} {name}: the trace also failed on {error}")
verdict = "SELF-TEST PASS" if not failures else f"{len(failures)} failures, SELF-TEST FAIL"
print(f"\nself-test in {elapsed:.0f} s: {verdict}")
sys.exit(1 if failures else 0)
