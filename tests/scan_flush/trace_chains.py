import argparse
import json
import os
import re
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("chains")
parser.add_argument("netlist")
parser.add_argument("--block-chains", action="append", default=[], metavar="MASTER=JSON")
parser.add_argument("--swap-netlist")
parser.add_argument("--break-netlist")
parser.add_argument("--unbalance", action="store_true",
                    help="move a flop between two chains of one clock and trace again, which must break the length rule")
parser.add_argument("--end-on-sync", action="store_true",
                    help="make a synchronizer's first stage the last flop of its chain and trace again")
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(arguments.database)
block = design.getBlock()

# the level's chain settings, as the placement stage stitched them
settings = {}
with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "place", block.getName() + ".cfg")) as handle:
    for line in handle:
        line = line.strip()
        if line and not line.startswith("#"):
            key, value = line.split("=", 1)
            settings[key] = value.strip('"')
first_stage = settings["SYNC_FIRST_STAGE"]
chain_clocks = dict(entry.split(":") for entry in settings["SCAN_CHAINS"].split())

# chains of hard blocks, as traced in their own databases
block_chains = {}
for entry in arguments.block_chains:
    master, path = entry.split("=", 1)
    with open(path) as handle:
        block_chains[master] = json.load(handle)

scan_flop = re.compile(r"SDFH\w*_ASAP7_75t_")
inverter = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_")
buffer = re.compile(r"(BUF|HB)\w*_ASAP7_75t_")
errors = []


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def input_port(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    return None


def clock_port(net):
    """The input port that a clock pin traces back to, through buffers and clock gates."""
    for _ in range(64):
        if net is None:
            return None
        port = input_port(net)
        if port is not None:
            return port
        source = driver(net)
        if source is None:
            return None
        upstream = source.getInst().findITerm("CLK") or source.getInst().findITerm("A")
        net = upstream.getNet() if upstream is not None else None
    return None


def trace(index):
    """Walk chain index back from its scan_out port to the scan_in port that feeds it."""
    bterm = block.findBTerm(f"scan_out[{index}]")
    if bterm is None or bterm.getNet() is None:
        raise ValueError(f"scan_out[{index}] is missing or unconnected")
    net = bterm.getNet()
    flops = []
    segments = []
    inversions = 0
    clocks = set()
    for _ in range(100000):
        port = input_port(net)
        if port is not None:
            break
        source = driver(net)
        if source is None:
            raise ValueError(f"net {net.getName()} on chain {index} has no driver")
        inst = source.getInst()
        master = inst.getMaster().getName()
        pin = source.getMTerm().getName()
        if scan_flop.match(master) and pin == "QN":
            flops.append(inst.getName())
            inversions += 1
            clocks.add(clock_port(inst.findITerm("CLK").getNet()))
            net = inst.findITerm("SI").getNet()
        elif inverter.match(master) or buffer.match(master):
            inversions += 1 if inverter.match(master) else 0
            net = inst.findITerm("A").getNet()
        elif master in block_chains and pin.startswith("scan_out["):
            inner = block_chains[master]["chains"][pin[len("scan_out["):-1]]
            flops.extend(f"{inst.getName()}/{name}" for name in reversed(inner["flops"]))
            inversions += inner["inversions"]
            for clock in inner["clocks"]:
                clocks.add(clock_port(inst.findITerm(clock).getNet()))
            segments.append({"instance": inst.getName(), "chain": inner["index"], "length": inner["length"]})
            net = inst.findITerm(pin.replace("scan_out", "scan_in")).getNet()
        else:
            raise ValueError(f"chain {index} passes through pin {pin} of {inst.getName()} ({master})")
        if net is None:
            raise ValueError(f"chain {index} is open at {inst.getName()}")
    else:
        raise ValueError(f"chain {index} does not end")
    flops.reverse()
    segments.reverse()
    return {
        "index": index,
        "scan_in": port,
        "length": len(flops),
        "inversions": inversions,
        "clocks": sorted(clock for clock in clocks if clock is not None),
        "flops": flops,
        "segments": segments,
    }


def own_flops(chain):
    return [name for name in chain["flops"] if "/" not in name]


def survey():
    """Every chain traced from its scan_out port, and what breaks the chain rules."""
    outputs = sorted(int(b.getName()[len("scan_out["):-1]) for b in block.getBTerms() if b.getName().startswith("scan_out["))
    chains = {}
    problems = []
    for index in outputs:
        try:
            chain = trace(index)
        except ValueError as error:
            problems.append(str(error))
            continue
        if chain["scan_in"] != f"scan_in[{index}]":
            problems.append(f"scan_out[{index}] is fed from {chain['scan_in']}")
        if len(chain["clocks"]) != 1:
            problems.append(f"chain {index} has flops on clocks {chain['clocks']}")
        chains[str(index)] = chain

    # the chains of one clock differ by at most one flop of this level
    by_clock = {}
    for index, clock in chain_clocks.items():
        if index in chains:
            by_clock.setdefault(clock, []).append((len(own_flops(chains[index])), int(index)))
    for clock, lengths in sorted(by_clock.items()):
        shortest, longest = min(lengths), max(lengths)
        if longest[0] - shortest[0] > 1:
            problems.append(f"chains on {clock} differ by {longest[0] - shortest[0]} flops: chain {longest[1]} has"
                            f" {longest[0]}, chain {shortest[1]} has {shortest[0]}")

    # a synchronizer's first stage never drives scan_out
    for index, chain in chains.items():
        if chain["flops"] and chain["flops"][-1].endswith(first_stage):
            problems.append(f"chain {index} ends on {chain['flops'][-1]}, the first stage of a synchronizer")
    return chains, problems


chains, errors = survey()

# a net that keeps a port's name but not its pin merges with the port in any netlist written from the database
for bterm in block.getBTerms():
    if not bterm.getName().startswith(("scan_in[", "scan_out[")):
        continue
    namesake = block.findNet(bterm.getName())
    if namesake is not None and namesake != bterm.getNet():
        drivers = [f"{i.getInst().getName()}/{i.getMTerm().getName()}" for i in namesake.getITerms() if i.isOutputSignal()]
        errors.append(f"net {bterm.getName()} is not on port {bterm.getName()} but carries its name"
                      f" (driven by {', '.join(drivers) or 'nothing'})")

# every scan flop of the level on exactly one chain
own = {inst.getName() for inst in block.getInsts() if scan_flop.match(inst.getMaster().getName())}
stitched = [name for chain in chains.values() for name in chain["flops"] if "/" not in name]
if len(stitched) != len(set(stitched)):
    errors.append("a scan flop is on more than one chain")
if own - set(stitched):
    errors.append(f"{len(own - set(stitched))} scan flops are on no chain, {sorted(own - set(stitched))[0]} first")

ports = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    ports.append({"name": bterm.getName(), "direction": bterm.getIoType()})

# physical-only cells have no model
physical = sorted({inst.getMaster().getName() for inst in block.getInsts()
                   if not any(mterm.getSigType() == "SIGNAL" for mterm in inst.getMaster().getMTerms())})
remove = "{" + " ".join(physical) + "}"
design.evalTclString(f"write_verilog -remove_cells {remove} {arguments.netlist}")


def own_flop(chain, share):
    """The flop at share of the length of chain, counting only the flops of this level."""
    names = own_flops(chains[str(chain)])
    return block.findInst(names[int(len(names) * share)])


def rewire(moves):
    """Connect each pin to its new net, all nets taken before the first move; returns the moves that undo it."""
    undo = [(pin, pin.getNet()) for pin, net in moves]
    for pin, net in moves:
        pin.disconnect()
        if net is not None:
            pin.connect(net)
    return undo


def retrace(name, moves, edit):
    """Trace again with moves made, record what breaks, and put the database back."""
    undo = rewire(moves)
    found = survey()[1]
    rewire(undo)
    changes[name] = {"edit": edit, "errors": found}
    print(f"{name}: {edit}")
    for problem in found:
        print(f"  {problem}")


# bad netlists and edits for the self-test, made on the same database after the good trace
changes = {}
if arguments.swap_netlist:
    first = own_flop(0, 1 / 3).findITerm("SI")
    second = own_flop(1, 2 / 3).findITerm("SI")
    undo = rewire([(first, second.getNet()), (second, first.getNet())])
    design.evalTclString(f"write_verilog -remove_cells {remove} {arguments.swap_netlist}")
    rewire(undo)
    print(f"swapped SI of {first.getInst().getName()} and {second.getInst().getName()}")

# a flop of a shortest chain moves into a longest one of the same clock
if arguments.unbalance:
    groups = {}
    for index, clock in chain_clocks.items():
        if index in chains:
            groups.setdefault(clock, []).append((len(own_flops(chains[index])), index))
    groups = [sorted(lengths) for lengths in groups.values() if len(lengths) > 1]
    if not groups:
        changes["unbalance"] = {"edit": "none, no clock has two chains", "errors": []}
    else:
        source, target = groups[0][0][1], groups[0][-1][1]
        names = own_flops(chains[source])
        moved = block.findInst(names[len(names) // 2])
        after = block.findInst(names[len(names) // 2 + 1])
        into = own_flop(target, 1 / 2)
        retrace("unbalance", [(after.findITerm("SI"), moved.findITerm("SI").getNet()),
                              (moved.findITerm("SI"), into.findITerm("SI").getNet()),
                              (into.findITerm("SI"), moved.findITerm("QN").getNet())],
                f"moved {moved.getName()} from chain {source} to chain {target}")

# a first stage taken out of its chain and put back at the end, in front of scan_out
if arguments.end_on_sync:
    first_stages = [(index, position, name) for index in chain_clocks if index in chains
                    for position, name in enumerate(chains[index]["flops"][:-1]) if name.endswith(first_stage)]
    if not first_stages:
        changes["end_on_sync"] = {"edit": f"none, no flop of this level ends in {first_stage}", "errors": []}
    else:
        index, position, name = first_stages[0]
        moved = block.findInst(name)
        after = block.findInst(chains[index]["flops"][position + 1])
        scan_out = block.findBTerm(f"scan_out[{index}]")
        retrace("end_on_sync", [(after.findITerm("SI"), moved.findITerm("SI").getNet()),
                                (moved.findITerm("SI"), scan_out.getNet()),
                                (scan_out, moved.findITerm("QN").getNet())],
                f"moved {name} to the end of chain {index}")

if arguments.break_netlist:
    open_pin = own_flop(2, 1 / 2).findITerm("SI")
    open_pin.disconnect()
    design.evalTclString(f"write_verilog -remove_cells {remove} {arguments.break_netlist}")
    print(f"left SI of {open_pin.getInst().getName()} open")

with open(arguments.chains, "w") as handle:
    json.dump({"design": block.getName(), "ports": ports, "chains": chains, "errors": errors,
               "scan_flops": len(own), "changes": changes}, handle, indent=1)

for error in errors:
    print(f"chain error: {error}")
for chain in chains.values():
    print(f"chain {chain['index']} on {' '.join(chain['clocks'])}: {chain['length']} flops, {chain['inversions']} inversions")
sys.exit(1 if errors else 0)
