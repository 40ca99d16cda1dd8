import os
import sys
import tomllib

import odb
from openroad import Design, Tech

settings = os.environ
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tech", "cells.toml"), "rb") as handle:
    scan_bases = set(tomllib.load(handle)["flops"]["scan"])


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_port(inst):
    """The clock port that a flop's clock pin traces back to, through buffers and clock gates."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        source = driver(net)
        if source is None:
            return None
        upstream = source.getInst().findITerm("CLK") or source.getInst().findITerm("A")
        net = upstream.getNet() if upstream is not None else None
    return None


def output_net(inst):
    iterm = inst.findITerm("QN")
    if iterm.getNet() is None:
        iterm.connect(odb.dbNet.create(block, f"{inst.getName()}_scan"))
    return iterm.getNet()


def remove_tie_off(net):
    """Remove the cells that drove a scan output before stitching: the rtl ties it low, which synthesis
    leaves as a tie cell and a buffer that would still drive the net once the port has moved."""
    removed = 0
    while net is not None and not net.getBTerms() and not any(iterm.isInputSignal() for iterm in net.getITerms()):
        source = driver(net)
        odb.dbNet.destroy(net)
        if source is None:
            break
        inst = source.getInst()
        inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        odb.dbInst.destroy(inst)
        removed += 1
        net = inputs[0] if len(inputs) == 1 else None
    return removed


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        raise SystemExit(f"no port {name}")
    if bterm.getNet() is None:
        bterm.connect(odb.dbNet.create(block, name))
    return bterm


# scan flops by clock, each in the order of a serpentine over vertical strips of the core
domains = {}
for inst in block.getInsts():
    if inst.getMaster().getName().split("_ASAP7")[0] in scan_bases:
        domains.setdefault(clock_port(inst), []).append(inst)
strip = int(float(settings["SCAN_STRIP"]) * dbu)


def serpentine(inst):
    x, y = inst.getLocation()
    column = x // strip
    return (column, y if column % 2 == 0 else -y, x)


chains = {}
for entry in settings["SCAN_CHAINS"].split():
    index, clock = entry.split(":")
    chains.setdefault(clock, []).append(int(index))
if set(domains) - set(chains):
    raise SystemExit(f"scan flops on clocks with no chain: {' '.join(str(c) for c in set(domains) - set(chains))}")

for clock, indices in chains.items():
    flops = sorted(domains.get(clock, []), key=serpentine)
    if not flops:
        raise SystemExit(f"no scan flops on {clock}")
    start = 0
    for number, index in enumerate(indices):
        length = len(flops) // len(indices) + (1 if number < len(flops) % len(indices) else 0)
        chain = flops[start:start + length]
        start += length

        # a chain never ends on the first stage of a synchronizer, which must drive nothing else
        for _ in chain:
            if not chain[-1].getName().endswith(settings["SYNC_FIRST_STAGE"]):
                break
            chain.insert(0, chain.pop())

        previous = port_net(f"scan_in[{index}]").getNet()
        for inst in chain:
            iterm = inst.findITerm("SI")
            iterm.disconnect()
            iterm.connect(previous)
            previous = output_net(inst)
        scan_out = port_net(f"scan_out[{index}]")
        tie_off = scan_out.getNet()
        scan_out.disconnect()
        scan_out.connect(previous)
        dropped = remove_tie_off(tie_off)
        print(f"chain {index} on {clock}: {len(chain)} flops, {dropped} tie-off cells removed")

# tie cells left without a load
removed = 0
for inst in list(block.getInsts()):
    if not inst.getMaster().getName().startswith("TIE"):
        continue
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    net = outputs[0].getNet() if outputs else None
    if net is None or (len(net.getITerms()) == 1 and not net.getBTerms()):
        odb.dbInst.destroy(inst)
        if net is not None:
            odb.dbNet.destroy(net)
        removed += 1
print(f"{removed} tie cells removed")

design.writeDb(sys.argv[2])
