import fnmatch
import re

import odb


def split_name(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, 0


def signal_bterms(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def groups(block, patterns):
    """Ports that match each pattern in turn (alternatives apart by spaces), in netlist order with bits ascending."""
    bterms = signal_bterms(block)
    first = {}
    for position, bterm in enumerate(bterms):
        first.setdefault(split_name(bterm.getName())[0], position)

    taken = set()
    result = []
    for pattern in patterns:
        group = []
        for bterm in bterms:
            base, bit = split_name(bterm.getName())
            matches = any(fnmatch.fnmatchcase(base, choice) for choice in pattern.split())
            if bterm.getName() not in taken and matches:
                group.append((first[base], bit, bterm))
                taken.add(bterm.getName())
        if not group:
            raise SystemExit(f"no port matches {pattern}")
        result.append([bterm for _, _, bterm in sorted(group, key=lambda item: item[:2])])

    missed = [bterm.getName() for bterm in bterms if bterm.getName() not in taken]
    if missed:
        raise SystemExit(f"ports without a pin group: {' '.join(missed)}")
    return result


def tracks(block, layer, vertical_pins):
    """Track centres of the layer across the edge: x for pins on a south or north edge."""
    grid = block.findTrackGrid(layer)
    if grid is None:
        raise SystemExit(f"no tracks on {layer.getName()}")
    return sorted(grid.getGridX() if vertical_pins else grid.getGridY())


def place(block, bterms, layer, edge, start, pitch, length):
    """Pins on one die edge, the first at the first track at or after start, then every pitch."""
    die = block.getDieArea()
    vertical_pins = edge in ("south", "north")
    centres = [centre for centre in tracks(block, layer, vertical_pins) if centre >= start]
    step = centres[1] - centres[0]
    stride = max(1, round(pitch / step))
    centres = centres[::stride]
    if len(centres) < len(bterms):
        raise SystemExit(f"{len(bterms)} pins do not fit on the {edge} edge from {start}")

    half_width = layer.getWidth() // 2
    for bterm, centre in zip(bterms, centres):
        for pin in bterm.getBPins():
            odb.dbBPin.destroy(pin)
        pin = odb.dbBPin.create(bterm)
        if edge == "south":
            box = (centre - half_width, die.yMin(), centre + half_width, die.yMin() + length)
        elif edge == "north":
            box = (centre - half_width, die.yMax() - length, centre + half_width, die.yMax())
        elif edge == "west":
            box = (die.xMin(), centre - half_width, die.xMin() + length, centre + half_width)
        else:
            box = (die.xMax() - length, centre - half_width, die.xMax(), centre + half_width)
        odb.dbBox.create(pin, layer, *box)
        pin.setPlacementStatus("FIRM")
    return centres[len(bterms) - 1] if bterms else start


def span(count, pitch):
    return (count - 1) * pitch
