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
layers = tech.getDB().getTech()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()


def um(value):
    return int(round(float(value) * dbu))


def snap_down(value, step):
    return value // step * step


def by_index(master):
    insts = [inst for inst in block.getInsts() if inst.getMaster().getName() == master]
    return sorted(insts, key=lambda inst: [int(number) for number in re.findall(r"\d+", inst.getName())])


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    print(f"{inst.getName()} {orient} at {x / dbu:.3f} {y / dbu:.3f}")


# slices in one row along the north edge, same orientation, on the pitch of their pin tracks
slices = by_index(settings["SLICE"])
if len(slices) != 4:
    raise SystemExit(f"expected four slices, found {len(slices)}")
master = slices[0].getMaster()
slice_width = master.getWidth()
slice_height = master.getHeight()
pin_layer = layers.findLayer(settings["SOUTH_PIN_LAYER"])
track = pin_layer.getPitch()
pitch = snap_down(slice_width + um(settings["CHANNEL"]), track)
row_width = 3 * pitch + slice_width
if row_width > core.xMax() - core.xMin():
    raise SystemExit("the slices do not fit in one row")
row_x = snap_down(core.xMin() + (core.xMax() - core.xMin() - row_width) // 2, track)
row_y = core.yMax() - slice_height
for index, inst in enumerate(slices):
    place(inst, row_x + index * pitch, row_y, "R0")
print(f"channels {(pitch - slice_width) / dbu:.3f} um wide")

# no cells beside or between the slices: their rows are too short for taps
gaps = [(core.xMin(), row_x)]
gaps += [(row_x + index * pitch + slice_width, row_x + (index + 1) * pitch) for index in range(3)]
gaps += [(row_x + row_width, core.xMax())]
for x1, x2 in gaps:
    if x2 > x1:
        odb.dbBlockage.create(block, x1, row_y, x2, core.yMax())

# key macros at the west end of the spine and log macros in its middle, each pair facing a column of logic
keys = by_index(settings["KEY_MACRO"])
logs = by_index(settings["LOG_MACRO"])
if len(keys) != 2 or len(logs) != 2:
    raise SystemExit(f"expected two key and two log macros, found {len(keys)} and {len(logs)}")
key_width = keys[0].getMaster().getWidth()
place(keys[0], core.xMin(), core.yMin(), "MY")
place(keys[1], core.xMin() + key_width + um(settings["KEY_GAP"]), core.yMin(), "R0")

log_width = logs[0].getMaster().getWidth()
centre = (die.xMin() + die.xMax()) // 2
log_gap = um(settings["LOG_GAP"])
place(logs[0], centre - log_gap // 2 - log_width, core.yMin(), "MY")
place(logs[1], centre + log_gap // 2, core.yMin(), "R0")

# keep-out around every macro in the spine, the same halo that the taps cut the rows to
halo = um(settings["MACRO_HALO"])
for inst in keys + logs:
    box = inst.getBBox()
    odb.dbBlockage.create(block, max(core.xMin(), box.xMin() - halo), max(core.yMin(), box.yMin() - halo),
                          min(core.xMax(), box.xMax() + halo), min(core.yMax(), box.yMax() + halo))

# descriptors in on the west, between the key macros and the slices
length = um(settings["PIN_LENGTH"])
side_layer = layers.findLayer(settings["SIDE_PIN_LAYER"])
side_track = side_layer.getPitch()
inputs, outputs, host, test, scan_in, scan_out = edge_pins.groups(
    block, ["in_*", "out_*", "ahb_*", "core_* fabric_* window_tick scan_en", "scan_in", "scan_out"]
)


def spread(bterms, edge, layer, low, high):
    """Pins spread evenly over [low, high] on the layer's tracks."""
    step = layer.getPitch()
    pitch = max(step, snap_down((high - low) // max(1, len(bterms)), step))
    start = low + ((high - low) - edge_pins.span(len(bterms), pitch)) // 2
    edge_pins.place(block, bterms, layer, edge, start, pitch, length)
    print(f"{len(bterms)} pins on the {edge} edge, {pitch / dbu:.3f} um apart")


key_top = max(inst.getBBox().yMax() for inst in keys)
spread(inputs, "west", side_layer, key_top + halo, row_y - side_track)

# descriptors out on the east, along the spine
spread(outputs, "east", side_layer, core.yMin(), row_y - side_track)

# south: scan inputs, host inputs, clocks and resets between the log macros, host outputs, scan outputs
south_layer = layers.findLayer(settings["SOUTH_PIN_LAYER"])
south_pitch = um(settings["SOUTH_PIN_PITCH"])
log_west = logs[0].getBBox().xMin() - halo
log_east = logs[1].getBBox().xMax() + halo
host_in = [bterm for bterm in host if bterm.getIoType() == "INPUT"]
host_out = [bterm for bterm in host if bterm.getIoType() != "INPUT"]
order = {name: index for index, name in enumerate(
    ["window_tick", "core_rst_n", "core_clk", "fabric_clk", "fabric_rst_n", "scan_en"])}
test.sort(key=lambda bterm: order[bterm.getName()])

west_end = log_west - edge_pins.span(len(host_in), south_pitch)
edge_pins.place(block, host_in, south_layer, "south", west_end, south_pitch, length)
scan_in_start = west_end - 2 * south_pitch - edge_pins.span(len(scan_in), south_pitch)
edge_pins.place(block, scan_in, south_layer, "south", scan_in_start, south_pitch, length)
spread(test, "south", south_layer, logs[0].getBBox().xMax() + halo, logs[1].getBBox().xMin() - halo)
east_end = edge_pins.place(block, host_out, south_layer, "south", log_east, south_pitch, length)
edge_pins.place(block, scan_out, south_layer, "south", east_end + 2 * south_pitch, south_pitch, length)

design.writeDb(sys.argv[2])
