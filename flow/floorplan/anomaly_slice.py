import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import edge_pins

settings = os.environ
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()


def um(value):
    return int(round(float(value) * dbu))


def by_index(master):
    insts = [inst for inst in block.getInsts() if inst.getMaster().getName() == master]
    return sorted(insts, key=lambda inst: [int(number) for number in re.findall(r"\d+", inst.getName())])


# baseline macros over counter macros on both sides of the logic column, all pin edges facing it
baselines = by_index(settings["BASELINE_MACRO"])
counters = by_index(settings["COUNTER_MACRO"])
if len(baselines) != 4 or len(counters) != 4:
    raise SystemExit(f"expected four macros of each kind, found {len(baselines)} and {len(counters)}")

# a gap between stacked macros leaves the router room at the pins on their facing edges, which
# otherwise sit against the next macro's obstruction on the same layer
gap = um(settings["MACRO_GAP"])
stacks = {"west": baselines[:2] + counters[:2], "east": baselines[2:] + counters[2:]}
for side, stack in stacks.items():
    top = core.yMax() + gap
    for inst in stack:
        master = inst.getMaster()
        top -= master.getHeight() + gap
        if side == "west":
            inst.setOrient("MY")
            inst.setLocation(core.xMin(), top)
        else:
            inst.setOrient("R0")
            inst.setLocation(core.xMax() - master.getWidth(), top)
        inst.setPlacementStatus("FIRM")
        print(f"{inst.getName()} {side} {inst.getOrient()} at {inst.getLocation()[0] / dbu:.3f} {top / dbu:.3f}")

# keep-out around every macro, the same halo that the taps cut the rows to
halo = um(settings["MACRO_HALO"])
for inst in baselines + counters:
    box = inst.getBBox()
    odb.dbBlockage.create(block, max(core.xMin(), box.xMin() - halo), max(core.yMin(), box.yMin() - halo),
                          min(core.xMax(), box.xMax() + halo), min(core.yMax(), box.yMax() + halo))

# south edge in data-flow order, clock and reset in the middle
order = ["desc_*", "mark_*", "host_*", "record_*", "status_*", "window_tick", "scan_*", "core_clk", "core_rst_n"]
groups = edge_pins.groups(block, order)
pins = [bterm for group in groups[:-2] for bterm in group]
middle = len(pins) // 2
pins[middle:middle] = groups[-2] + groups[-1]

layer = tech.getDB().getTech().findLayer(settings["PIN_LAYER"])
pitch = um(settings["PIN_PITCH"])
die = block.getDieArea()
start = (die.xMin() + die.xMax() - edge_pins.span(len(pins), pitch)) // 2
last = edge_pins.place(block, pins, layer, "south", start, pitch, um(settings["PIN_LENGTH"]))
print(f"{len(pins)} pins on {layer.getName()} from {start / dbu:.3f} to {last / dbu:.3f} um")

design.writeDb(sys.argv[2])
