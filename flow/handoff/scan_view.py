import json
import re
import sys

from openroad import Design, Tech

database, traced, shift_sdc, output = sys.argv[1:]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()

with open(traced) as handle:
    record = json.load(handle)
if record["errors"]:
    sys.exit(f"the chain trace of {record['design']} found errors: {'; '.join(record['errors'])}")
if not record["chains"]:
    sys.exit(f"the chain trace of {record['design']} found no chain")

# shift clocks as the scan_shift constraints write them, in the kit Liberty's ps
periods = {}
with open(shift_sdc) as handle:
    for line in handle:
        match = re.match(r"create_clock -name \S+ -period (\S+) .*\[get_ports \{(\S+)\}\]$", line)
        if match:
            periods[match.group(2)] = float(match.group(1)) / 1000
if not periods:
    sys.exit(f"no clock in {shift_sdc}")

# scan_en to every SE pin it reaches, through buffers and inverters, with the inversions on the way
loads = {}
others = []
pending = [(block.findBTerm("scan_en").getNet(), 0)]
visited = set()
while pending:
    net, inversions = pending.pop()
    if net is None or net.getName() in visited:
        continue
    visited.add(net.getName())
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        pin = iterm.getMTerm().getName()
        if re.match(r"(BUF|HB|INV|CKINV)\w*_ASAP7_75t_", master.getName()):
            pending.append((inst.findITerm("Y").getNet(), inversions + master.getName().startswith(("INV", "CKINV"))))
        elif pin == "SE" or master.isBlock():
            kind = "blocks" if master.isBlock() else "clock_gates" if master.getName().startswith("ICG") else "scan_flops"
            loads.setdefault(kind, []).append(inversions % 2)
        else:
            others.append(f"{inst.getName()}/{pin}")
if others:
    sys.exit(f"scan_en also reaches {len(others)} other pins, {others[0]} first")
parities = {parity for kind in loads.values() for parity in kind}
if len(parities) != 1:
    sys.exit("scan_en reaches its loads both inverted and not")

# instance names without the database's escapes, as the written SDC gives them
chains = []
for key in sorted(record["chains"], key=int):
    chain = record["chains"][key]
    chains.append({
        "index": chain["index"],
        "scan_in": chain["scan_in"],
        "scan_out": f"scan_out[{chain['index']}]",
        "clock": chain["clocks"][0],
        "length": chain["length"],
        "inverted": chain["inversions"] % 2 == 1,
        "segments": [dict(segment, instance=segment["instance"].replace("\\", "")) for segment in chain["segments"]],
        "flops": [name.replace("\\", "") for name in chain["flops"]],
    })

view = {
    "generator": "flow/handoff/scan_view.py",
    "design": record["design"],
    "shift": {
        "scan_en": 1 - parities.pop(),
        "scan_en_loads": {kind: len(parity) for kind, parity in sorted(loads.items())},
        "clocks": {clock: {"period_ns": period} for clock, period in sorted(periods.items())},
    },
    "chains": chains,
}
with open(output, "w") as handle:
    json.dump(view, handle, indent=1)
    handle.write("\n")
for chain in chains:
    print(f"chain {chain['index']}: {chain['scan_in']} to {chain['scan_out']} on {chain['clock']}, {chain['length']} flops"
          f"{', inverted' if chain['inverted'] else ''}")
print(f"shift: scan_en {view['shift']['scan_en']}, {view['shift']['scan_en_loads']},"
      f" {', '.join(f'{clock} {period} ns' for clock, period in sorted(periods.items()))}")
