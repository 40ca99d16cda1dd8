import argparse
import os
import re
import sys
import tomllib

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SLICE = "anomaly_slice"
TOP = "anomaly_detector"

# the cells that come after placement move the slice by a few points: the core is sized for 54% with
# about 1.7 points of hold buffers that are not placed yet, ties and taps are estimated to within a
# point, and placement repair adds up to two points on a netlist that meets timing
UTILIZATION_TOLERANCE = 4.0

# the specification's outline of the top and its limit on the channels
ASPECT = 1.6
ASPECT_TOLERANCE = 0.1
CHANNEL_LIMIT = 12.0


def settings(level):
    values = {}
    for stage in ("floorplan", "place"):
        with open(os.path.join(ROOT, "flow", stage, level + ".cfg")) as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("#"):
                    key, value = line.split("=", 1)
                    values[key] = value.strip('"')
    with open(os.path.join(ROOT, "flow", "tech", "layers.tcl")) as handle:
        match = re.search(r"set signal_layers\(%s\)\s+(\S+)-(\S+)" % level, handle.read())
    if not match:
        raise SystemExit(f"flow/tech/layers.tcl gives no signal layers for {level}")
    values["top_layer"] = match.group(2)
    with open(os.path.join(ROOT, "signoff", level + ".limits.toml"), "rb") as handle:
        values["limit_top_layer"] = tomllib.load(handle)["routing"]["top_layer"]
    with open(os.path.join(ROOT, "flow", "tech", "cells.toml"), "rb") as handle:
        values["scan_flops"] = tomllib.load(handle)["flops"]["scan"]
    return values


def area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())


def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def base_name(master):
    return master.getName().split("_ASAP7")[0]


def is_flop(master):
    # the kit's flops are the DFF and SDF families
    return base_name(master).startswith(("DFF", "SDF"))


def pin_centre_x(inst):
    boxes = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]
    return sum((box.xMin() + box.xMax()) / 2 for box in boxes) / len(boxes)


class Check:
    def __init__(self, block, level, values):
        self.block = block
        self.level = level
        self.values = values
        self.dbu = block.getDbUnitsPerMicron()
        self.failures = []
        self.chains = {}

    def fail(self, message):
        self.failures.append(message)

    def macros(self):
        return [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]

    def cells(self):
        return [inst for inst in self.block.getInsts() if not inst.getMaster().isBlock()]

    def utilization(self):
        core = self.block.getCoreArea()
        used = sum(area(inst.getBBox()) for inst in self.block.getInsts() if inst.isPlaced())
        percent = 100.0 * used / area(core)
        print(f"utilization {percent:.1f}% of the core")
        if self.level == SLICE:
            target = float(self.values["UTILIZATION"])
            if abs(percent - target) > UTILIZATION_TOLERANCE:
                self.fail(f"utilization {percent:.1f}% is not within {UTILIZATION_TOLERANCE} of {target}%")
        else:
            die = self.block.getDieArea()
            ratio = (die.xMax() - die.xMin()) / (die.yMax() - die.yMin())
            print(f"outline {ratio:.2f} to 1")
            if abs(ratio - ASPECT) > ASPECT_TOLERANCE:
                self.fail(f"outline is {ratio:.2f} to 1, not {ASPECT} to 1")
        unplaced = [inst.getName() for inst in self.block.getInsts() if not inst.isPlaced()]
        if unplaced:
            self.fail(f"{len(unplaced)} instances are not placed, {unplaced[0]} first")

    def keepouts(self):
        halo = round(float(self.values["MACRO_HALO"]) * self.dbu)
        zones = []
        for inst in self.macros():
            x1, y1, x2, y2 = rect(inst.getBBox())
            zones.append((f"halo of {inst.getName()}", (x1 - halo, y1 - halo, x2 + halo, y2 + halo)))
        if self.level == TOP:
            core = self.block.getCoreArea()
            slices = sorted((rect(inst.getBBox()) for inst in self.macros() if inst.getMaster().getName() == SLICE))
            edges = [core.xMin()] + [x for box in slices for x in (box[0], box[2])] + [core.xMax()]
            bottom = min(box[1] for box in slices)
            for x1, x2 in zip(edges[0::2], edges[1::2]):
                if x2 > x1:
                    zones.append((f"channel at x {x1 / self.dbu:.1f}", (x1, bottom, x2, core.yMax())))
            for left, right in zip(slices, slices[1:]):
                width = (right[0] - left[2]) / self.dbu
                if width > CHANNEL_LIMIT:
                    self.fail(f"channel of {width:.2f} um between slices, more than {CHANNEL_LIMIT}")
        # rows keep cells out of a keep-out after legalization, so none may run into one
        rows = self.block.getRows()
        crossing = {}
        for row in rows:
            for name, zone in zones:
                if overlaps(rect(row.getBBox()), zone):
                    crossing.setdefault(name, []).append(row.getName())
                    break
        for name, names in crossing.items():
            self.fail(f"{len(names)} rows run into the {name}, {names[0]} first")

        # cells are judged once they are legal, at their centres
        row_ys = {row.getOrigin()[1] for row in rows}
        cells = [inst for inst in self.cells() if inst.isPlaced()]
        if any(inst.getLocation()[1] not in row_ys for inst in cells):
            print(f"{len(zones)} keep-outs, cells not legalized yet")
            return
        intruders = {}
        for inst in cells:
            x1, y1, x2, y2 = rect(inst.getBBox())
            centre = ((x1 + x2) // 2, (y1 + y2) // 2, (x1 + x2) // 2 + 1, (y1 + y2) // 2 + 1)
            for name, zone in zones:
                if overlaps(centre, zone):
                    intruders.setdefault(name, []).append(inst.getName())
                    break
        for name, insts in intruders.items():
            self.fail(f"{len(insts)} cells in the {name}, {insts[0]} first")
        print(f"{len(zones)} keep-outs")

    def pin_sides(self):
        die = rect(self.block.getDieArea())
        top_layer = self.values["top_layer"]
        layers = self.block.getDataBase().getTech()
        limit = layers.findLayer(top_layer).getRoutingLevel()
        count = 0
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            name = bterm.getName()
            if self.level == TOP and name.startswith("in_"):
                side = "west"
            elif self.level == TOP and name.startswith("out_"):
                side = "east"
            else:
                side = "south"
            pins = bterm.getBPins()
            if not pins:
                self.fail(f"port {name} has no pin")
                continue
            for pin in pins:
                for box in pin.getBoxes():
                    touches = {
                        "west": box.xMin() == die[0],
                        "south": box.yMin() == die[1],
                        "east": box.xMax() == die[2],
                        "north": box.yMax() == die[3],
                    }
                    if not touches[side]:
                        self.fail(f"port {name} is not on the {side} edge")
                    if box.getTechLayer().getRoutingLevel() > limit:
                        self.fail(f"port {name} is on {box.getTechLayer().getName()}, above {top_layer}")
            count += 1
        print(f"{count} ports on their edges")

    def orientation(self):
        macros = self.macros()
        die = self.block.getDieArea()
        by_master = {}
        for inst in macros:
            by_master.setdefault(inst.getMaster().getName(), []).append(inst)
        for master, insts in by_master.items():
            if master == SLICE:
                for inst in insts:
                    if inst.getOrient() != "R0":
                        self.fail(f"slice {inst.getName()} is {inst.getOrient()}, not R0 like the others")
                continue
            # each macro faces the column between it and its partners: the die's centre line in a
            # slice, the middle of the pair in the top's spine
            if self.level == SLICE:
                column = (die.xMin() + die.xMax()) / 2
            else:
                column = sum((inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 for inst in insts) / len(insts)
            for inst in insts:
                box = inst.getBBox()
                west = (box.xMin() + box.xMax()) / 2 < column
                expected = "MY" if west else "R0"
                if inst.getOrient() != expected:
                    self.fail(f"{inst.getName()} is {inst.getOrient()}, expected {expected}")
                pins_west = pin_centre_x(inst) < (box.xMin() + box.xMax()) / 2
                if pins_west == west:
                    self.fail(f"the pins of {inst.getName()} face away from its column")
        print(f"{len(macros)} macros oriented")

    def routing_layers(self):
        top_layer = self.values["top_layer"]
        if top_layer != self.values["limit_top_layer"]:
            self.fail(f"the flow routes up to {top_layer}, the limit is {self.values['limit_top_layer']}")
        layers = self.block.getDataBase().getTech()
        stored = self.block.getMaxRoutingLayer()
        limit = layers.findLayer(top_layer).getRoutingLevel()
        if stored != limit:
            self.fail(f"the database routes up to level {stored}, the flow's top layer {top_layer} is level {limit}")
        high = set()
        for net in self.block.getNets():
            if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
                continue
            for box in net.getWire().getGeometry():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > limit:
                    high.add(net.getName())
        if high:
            self.fail(f"{len(high)} nets are routed above {top_layer}, {sorted(high)[0]} first")
        print(f"routing up to {top_layer}")

    def scan(self):
        scan_bases = set(self.values["scan_flops"])
        flops = [inst for inst in self.cells() if is_flop(inst.getMaster())]
        plain = [inst.getName() for inst in flops if base_name(inst.getMaster()) not in scan_bases]
        if plain:
            self.fail(f"{len(plain)} flops are not scan flops, {plain[0]} first")
        if not flops:
            self.fail("no flops")
        scan_flops = [inst for inst in flops if base_name(inst.getMaster()) in scan_bases]

        # a chain runs from scan_in[k] through scan inputs and buffers to scan_out[k]
        def source(net):
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    return iterm.getInst()
            return None

        # before stitching a scan input is tied low or takes its own flop's output
        tied = 0
        for inst in scan_flops:
            net = inst.findITerm("SI").getNet()
            driver = source(net) if net else None
            if net is None or (driver is None and not net.getBTerms()) \
                    or (driver is not None and (driver.getName() == inst.getName()
                                                or base_name(driver.getMaster()).startswith("TIE"))):
                tied += 1
        if tied == len(scan_flops):
            print(f"{len(scan_flops)} scan flops, chains not stitched yet")
            return
        if tied:
            self.fail(f"{tied} of {len(scan_flops)} scan flops have no chain")
        def next_stop(net, end):
            """The scan input or the chain's own scan_out that a net reaches through buffers and inverters, and
            whether the way there runs through a hardened block's chain."""
            frontier, seen = [(net, False)], set()
            while frontier:
                net, crossed = frontier.pop(0)
                if net.getId() in seen:
                    continue
                seen.add(net.getId())
                if end.getNet() is not None and end.getNet().getId() == net.getId():
                    return "end", crossed
                for iterm in net.getITerms():
                    if iterm.isInputSignal() and iterm.getMTerm().getName() == "SI":
                        return iterm.getInst(), crossed
                for iterm in net.getITerms():
                    inst = iterm.getInst()
                    # a hardened block carries its own chain from scan_in[j] to scan_out[j]
                    through = re.fullmatch(r"scan_in\[(\d+)\]", iterm.getMTerm().getName())
                    if iterm.isInputSignal() and inst.getMaster().isBlock() and through:
                        output = inst.findITerm(f"scan_out[{through.group(1)}]")
                        if output is not None and output.getNet() is not None:
                            frontier.append((output.getNet(), True))
                    if iterm.isInputSignal() and base_name(inst.getMaster()).startswith(("BUF", "INV", "HB")):
                        output = [it for it in inst.getITerms() if it.isOutputSignal()][0]
                        if output.getNet() is not None:
                            frontier.append((output.getNet(), crossed))
            return None, crossed

        def clock_port(inst):
            net = inst.findITerm("CLK").getNet()
            for _ in range(64):
                if net is None:
                    return None
                if net.getBTerms():
                    return net.getBTerms()[0].getName()
                source = next((it for it in net.getITerms() if it.isOutputSignal()), None)
                upstream = source.getInst().findITerm("CLK") or source.getInst().findITerm("A") if source else None
                net = upstream.getNet() if upstream is not None else None
            return None

        on_chain = set()
        for bterm in self.block.getBTerms():
            match = re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())
            end = self.block.findBTerm(f"scan_out[{match.group(1)}]") if match else None
            if end is None or bterm.getNet() is None:
                continue
            index = match.group(1)
            net, clocks, flops = bterm.getNet(), set(), []
            while True:
                stop, crossed = next_stop(net, end)
                if stop is None:
                    self.fail(f"chain {index} breaks after {len(flops)} flops")
                    break
                if stop == "end":
                    print(f"chain {index}: {len(flops)} flops on {' '.join(sorted(clocks)) or 'no clock of its own'}")
                    if len(clocks) > 1:
                        self.fail(f"chain {index} mixes the clocks {' '.join(sorted(clocks))}")
                    if flops and not crossed and flops[-1].endswith(self.values["SYNC_FIRST_STAGE"]):
                        self.fail(f"chain {index} ends on {flops[-1]}, the first stage of a synchronizer")
                    self.chains[index] = flops
                    break
                if stop.getName() in on_chain:
                    self.fail(f"chain {index} loops at {stop.getName()}")
                    break
                on_chain.add(stop.getName())
                clocks.add(clock_port(stop))
                flops.append(stop.getName())
                net = stop.findITerm("QN").getNet()
                if net is None:
                    self.fail(f"chain {index} ends at {stop.getName()}, which drives nothing")
                    break

        # the chains of one clock differ by at most one flop
        groups = {}
        for entry in self.values["SCAN_CHAINS"].split():
            index, clock = entry.split(":")
            if index in self.chains:
                groups.setdefault(clock, []).append((len(self.chains[index]), int(index)))
        for clock, lengths in sorted(groups.items()):
            shortest, longest = min(lengths), max(lengths)
            if longest[0] - shortest[0] > 1:
                self.fail(f"chains on {clock} differ by {longest[0] - shortest[0]} flops: chain {longest[1]} has"
                          f" {longest[0]}, chain {shortest[1]} has {shortest[0]}")
        missed = len(scan_flops) - len(on_chain)
        if missed:
            self.fail(f"{missed} scan flops are on no chain from a scan_in port")

    def run(self):
        for step in (self.utilization, self.keepouts, self.pin_sides, self.orientation, self.routing_layers, self.scan):
            step()
        return self.failures


def self_test(block, level, values):
    """Each change below must be caught, or the check itself is broken."""
    def row_in_halo():
        macro = [inst for inst in block.getInsts() if inst.getMaster().isBlock()][0]
        row = block.getRows()[0]
        site = row.getSite()
        box = macro.getBBox()
        odb.dbRow.create(block, "self_test_row", site, box.xMin() - 4 * site.getWidth(), box.yMin(), "R0",
                         "HORIZONTAL", 8, site.getWidth())

    def pin_north():
        bterm = [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")][0]
        box = bterm.getBPins()[0].getBoxes()[0]
        layer, width = box.getTechLayer(), box.xMax() - box.xMin()
        odb.dbBPin.destroy(bterm.getBPins()[0])
        pin = odb.dbBPin.create(bterm)
        top = block.getDieArea().yMax()
        odb.dbBox.create(pin, layer, box.xMin(), top - width * 8, box.xMax(), top)
        pin.setPlacementStatus("FIRM")

    def turned_macro():
        macro = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and inst.getOrient() == "MY"][0]
        x, y = macro.getBBox().xMin(), macro.getBBox().yMin()
        macro.setPlacementStatus("PLACED")
        macro.setOrient("R0")
        macro.setLocation(x, y)

    def plain_flop():
        lib = [lib for lib in block.getDataBase().getLibs() if lib.findMaster("DFFHQNx1_ASAP7_75t_L")][0]
        inst = odb.dbInst.create(block, lib.findMaster("DFFHQNx1_ASAP7_75t_L"), "self_test_flop")
        inst.setLocation(block.getCoreArea().xMin(), block.getCoreArea().yMin())
        inst.setPlacementStatus("PLACED")

    def broken_chain():
        flops = [inst for inst in block.getInsts() if inst.findITerm("SI") is not None]
        def stitched_input(inst):
            net = inst.findITerm("SI").getNet()
            drivers = [it.getInst() for it in net.getITerms() if it.isOutputSignal()] if net else []
            return drivers and drivers[0].getName() != inst.getName() \
                and not base_name(drivers[0].getMaster()).startswith("TIE")

        stitched = [inst for inst in flops if stitched_input(inst)]
        if not stitched:
            return "the chains are not stitched in this database"
        stitched[len(stitched) // 2].findITerm("SI").disconnect()

    def rewire(moves):
        for pin, net in moves:
            pin.disconnect()
            pin.connect(net)

    # a flop of a shortest chain moves into a longest one of the same clock
    def unbalanced_chain():
        if not chains:
            return "the chains are not stitched in this database"
        groups = {}
        for entry in values["SCAN_CHAINS"].split():
            index, clock = entry.split(":")
            groups.setdefault(clock, []).append((len(chains[index]), index))
        groups = [sorted(lengths) for lengths in groups.values() if len(lengths) > 1]
        if not groups:
            return "no clock has two chains at this level"
        source, target = chains[groups[0][0][1]], chains[groups[0][-1][1]]
        moved = block.findInst(source[len(source) // 2])
        after = block.findInst(source[len(source) // 2 + 1])
        into = block.findInst(target[len(target) // 2])
        rewire([(after.findITerm("SI"), moved.findITerm("SI").getNet()),
                (moved.findITerm("SI"), into.findITerm("SI").getNet()),
                (into.findITerm("SI"), moved.findITerm("QN").getNet())])

    # a synchronizer's first stage taken out of its chain and put back at the end
    def sync_at_end():
        if not chains:
            return "the chains are not stitched in this database"
        first_stages = [(index, position) for index, flops in chains.items()
                        for position, name in enumerate(flops[:-1]) if name.endswith(values["SYNC_FIRST_STAGE"])]
        if not first_stages:
            return f"no flop of this level ends in {values['SYNC_FIRST_STAGE']}"
        index, position = first_stages[0]
        moved = block.findInst(chains[index][position])
        after = block.findInst(chains[index][position + 1])
        scan_out = block.findBTerm(f"scan_out[{index}]")
        rewire([(after.findITerm("SI"), moved.findITerm("SI").getNet()),
                (moved.findITerm("SI"), scan_out.getNet()),
                (scan_out, moved.findITerm("QN").getNet())])

    def higher_layer():
        block.setMaxRoutingLayer(block.getMaxRoutingLayer() + 1)

    def utilization_target():
        values["UTILIZATION"] = str(float(values["UTILIZATION"]) + 20)

    changes = [row_in_halo, pin_north, turned_macro, plain_flop, broken_chain, unbalanced_chain, sync_at_end, higher_layer]
    if level == SLICE:
        changes.append(utilization_target)
    # the chain rules must fail for their own reason, the other changes for any
    reasons = {"unbalanced_chain": " differ by ", "sync_at_end": "the first stage of a synchronizer"}
    check = Check(block, level, values)
    baseline = check.run()
    if baseline:
        raise SystemExit(f"the self-test needs a database that passes, this one fails: {baseline[0]}")
    chains = check.chains
    missed = []
    for change in changes:
        block = load(arguments.odb)
        values = settings(level)
        reason = change()
        if reason:
            print(f"self-test {change.__name__}: not run, {reason}")
            continue
        failures = Check(block, level, values).run()
        caught = any(reasons.get(change.__name__, "") in failure for failure in failures)
        print(f"self-test {change.__name__}: {'caught' if caught else 'MISSED'}")
        for failure in failures:
            print(f"  {failure}")
        if not caught:
            missed.append(change.__name__)
    return missed


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=[SLICE, TOP])
parser.add_argument("--odb", required=True)
parser.add_argument("--self-test", action="store_true")
arguments = parser.parse_args()

def load(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        raise SystemExit(f"cannot read {path}")
    return database.getChip().getBlock()


values = settings(arguments.level)

if arguments.self_test:
    missed = self_test(load(arguments.odb), arguments.level, values)
    if missed:
        print(f"check_floorplan self-test missed: {' '.join(missed)}")
        sys.exit(1)
    print("check_floorplan self-test: every change caught")
    sys.exit(0)

failures = Check(load(arguments.odb), arguments.level, values).run()
for failure in failures:
    print(f"FAIL {failure}")
print(f"check_floorplan {arguments.level}: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
