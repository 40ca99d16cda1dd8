import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
grid = tech.getDB().getTech().getManufacturingGrid()
core = block.getCoreArea()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
errors = []


def overlap(a, b):
    return min(a.xMax(), b.xMax()) > max(a.xMin(), b.xMin()) and min(a.yMax(), b.yMax()) > max(a.yMin(), b.yMin())


def pins_off_track(inst):
    """Signal pins whose centre is off their layer's tracks across the preferred direction."""
    missed = []
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        layers = {shape.getTechLayer().getName(): shape.getTechLayer() for mpin in mterm.getMPins() for shape in mpin.getGeometry()}
        if len(layers) != 1:
            continue
        layer = next(iter(layers.values()))
        tracks = block.findTrackGrid(layer)
        box = iterm.getBBox()
        if layer.getDirection() == "HORIZONTAL":
            centre, lines = (box.yMin() + box.yMax()) // 2, tracks.getGridY()
        else:
            centre, lines = (box.xMin() + box.xMax()) // 2, tracks.getGridX()
        if centre not in set(lines):
            missed.append(mterm.getName())
    return missed


for inst in macros:
    name = inst.getName()
    box = inst.getBBox()
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        errors.append(f"{name} is {inst.getPlacementStatus()}, not fixed")
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        errors.append(f"{name} lies outside the core")
    x, y = inst.getLocation()
    if x % grid or y % grid:
        errors.append(f"{name} is off the manufacturing grid")
    symmetry = inst.getMaster()
    orient = inst.getOrient()
    allowed = {"R0"}
    if symmetry.getSymmetryX():
        allowed.add("MX")
    if symmetry.getSymmetryY():
        allowed.add("MY")
    if symmetry.getSymmetryX() and symmetry.getSymmetryY():
        allowed.add("R180")
    if orient not in allowed:
        errors.append(f"{name} has orientation {orient}, which its master does not allow")
    missed = pins_off_track(inst)
    if missed:
        errors.append(f"{name} has {len(missed)} pins off track, {missed[0]} first")
    for row in block.getRows():
        if overlap(row.getBBox(), box):
            errors.append(f"{name} overlaps row {row.getName()}")
            break

for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        if overlap(first.getBBox(), second.getBBox()):
            errors.append(f"{first.getName()} overlaps {second.getName()}")

for error in errors:
    print(f"illegal macro: {error}")
print(f"{len(macros)} macros checked, {len(errors)} errors")
sys.exit(1 if errors else 0)
