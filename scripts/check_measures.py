import argparse
import os
import sys
import tomllib

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SLICE = "anomaly_slice"
TOP = "anomaly_detector"
COPIES = 4

# the specification's slice utilization, 54% and within one point of it routed, either way,
# counting standard cells, taps and macros over the core, with fill and decap cells left out
UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 1.0

# the specification's channels between slices, in um, and SLVT share of each level's cells, in %
CHANNEL_LIMIT = 12.0
SLVT_LIMIT = 35.0

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def physical_cells():
    with open(os.path.join(ROOT, "flow", "tech", "cells.toml"), "rb") as handle:
        physical = tomllib.load(handle)["physical"]
    return set(physical["tap"]), set(physical["fill"])


def base_name(master):
    return master.getName().split("_ASAP7")[0]


def flavour(master):
    name = master.getName()
    if "_ASAP7_75t_" not in name:
        return None
    return name.rsplit("_ASAP7_75t_", 1)[1]


def area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())


def clipped_area(box, core):
    width = min(box.xMax(), core.xMax()) - max(box.xMin(), core.xMin())
    height = min(box.yMax(), core.yMax()) - max(box.yMin(), core.yMin())
    return max(width, 0) * max(height, 0)


def load(path):
    if not os.path.isfile(path):
        return None
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        return None
    return database.getChip().getBlock()


class Check:
    def __init__(self, block, level):
        self.block = block
        self.level = level
        self.dbu = block.getDbUnitsPerMicron() if block is not None else 1
        self.failures = []
        self.taps, self.fills = physical_cells()

    def fail(self, message):
        self.failures.append(message)

    def kind(self, inst):
        """macro, tap, fill or cell; taps and fill by their LEF class or the set-up's lists."""
        master = inst.getMaster()
        if master.isBlock():
            return "macro"
        if master.getType() == "CORE_WELLTAP" or base_name(master) in self.taps:
            return "tap"
        if master.getType() == "CORE_SPACER" or master.getType().startswith("ENDCAP") or base_name(master) in self.fills:
            return "fill"
        return "cell"

    def used(self):
        """Area of each kind of instance inside the core, in database units squared."""
        core = self.block.getCoreArea()
        used = {"cell": 0, "tap": 0, "macro": 0, "fill": 0}
        for inst in self.block.getInsts():
            used[self.kind(inst)] += clipped_area(inst.getBBox(), core)
        return used

    def utilization(self):
        core = self.block.getCoreArea()
        used = self.used()
        scale = 100.0 / area(core)
        percent = (used["cell"] + used["tap"] + used["macro"]) * scale
        print(f"utilization {percent:.2f}% of the core ({area(core) / self.dbu ** 2:.1f} um2): standard cells "
              f"{used['cell'] * scale:.2f}%, taps {used['tap'] * scale:.2f}%, macros {used['macro'] * scale:.2f}%; "
              f"fill and decap cells ({used['fill'] * scale:.2f}%) left out"
              + ("" if self.level == SLICE else ", not judged at the top"))
        if self.level == SLICE and abs(percent - UTILIZATION) > UTILIZATION_TOLERANCE:
            unit = "point" if UTILIZATION_TOLERANCE == 1 else "points"
            self.fail(f"slice utilization {percent:.2f}% is not within {UTILIZATION_TOLERANCE:g} {unit} of "
                      f"{UTILIZATION:.0f}%")
        return percent

    def slices(self):
        slices = [inst for inst in self.block.getInsts() if inst.getMaster().getName() == SLICE]
        if len(slices) != COPIES:
            self.fail(f"{len(slices)} copies of {SLICE} in the top, {COPIES} expected")
            return
        unplaced = [inst.getName() for inst in slices if not inst.isPlaced()]
        if unplaced:
            self.fail(f"slice {unplaced[0]} is not placed")
            return
        slices.sort(key=lambda inst: inst.getBBox().xMin())
        boxes = [inst.getBBox() for inst in slices]

        # a row: one orientation, one bottom edge, and east of one another
        orients = {inst.getOrient() for inst in slices}
        if len(orients) != 1:
            self.fail(f"the slices stand in orientations {' '.join(sorted(orients))}")
        bottoms = {box.yMin() for box in boxes}
        if len(bottoms) != 1:
            self.fail("the slices are not in a row: bottom edges at "
                      + ", ".join(f"{y / self.dbu:.3f}" for y in sorted(bottoms)) + " um")
        core = self.block.getCoreArea()
        north = (core.yMax() - max(box.yMax() for box in boxes)) / self.dbu
        print(f"slices {' '.join(inst.getName() for inst in slices)} west to east, {' '.join(sorted(orients))}, "
              f"bottom edge at {boxes[0].yMin() / self.dbu:.3f} um, {north:.3f} um from the core's north edge")
        for left, right, west, east in zip(slices, slices[1:], boxes, boxes[1:]):
            width = (east.xMin() - west.xMax()) / self.dbu
            print(f"channel {left.getName()} to {right.getName()}: {width:.3f} um")
            if width < 0:
                self.fail(f"{left.getName()} and {right.getName()} overlap by {-width:.3f} um")
            elif width > CHANNEL_LIMIT:
                self.fail(f"channel of {width:.3f} um between {left.getName()} and {right.getName()}, "
                          f"more than {CHANNEL_LIMIT:.0f}")

    def slvt_share(self):
        counts = {"tap": 0, "fill": 0}
        flavours = {}
        unknown = []
        for inst in self.block.getInsts():
            kind = self.kind(inst)
            if kind in counts:
                counts[kind] += 1
            if kind != "cell":
                continue
            name = flavour(inst.getMaster())
            if name not in FLAVOURS:
                unknown.append(inst.getMaster().getName())
                continue
            flavours[name] = flavours.get(name, 0) + 1
        cells = sum(flavours.values())
        if unknown:
            self.fail(f"{len(unknown)} standard cells of no known flavour, {unknown[0]} first")
        if not cells:
            self.fail("no standard cells")
            return
        share = 100.0 * flavours.get("SL", 0) / cells
        print(f"SLVT {share:.2f}% of {cells} standard cells ("
              + ", ".join(f"{FLAVOURS[key]} {flavours.get(key, 0)}" for key in FLAVOURS)
              + f"); {counts['tap']} taps and {counts['fill']} fill and decap cells left out as physical only")
        if share > SLVT_LIMIT:
            self.fail(f"SLVT is {share:.2f}% of the {self.level}'s standard cells, more than {SLVT_LIMIT:.0f}%")

    def run(self):
        if self.block is None:
            self.fail("the database is missing or cannot be read")
            return self.failures
        if self.block.getName() != self.level:
            self.fail(f"the database holds {self.block.getName()}, not {self.level}")
            return self.failures
        self.utilization()
        if self.level == TOP:
            self.slices()
        self.slvt_share()
        return self.failures


def swap_to_slvt(block, share):
    """Swap standard cells to their SLVT twins until SLVT is share percent of them."""
    libs = block.getDataBase().getLibs()
    checker = Check(block, block.getName())
    cells = [inst for inst in block.getInsts() if checker.kind(inst) == "cell"]
    wanted = int(len(cells) * share / 100) - sum(1 for inst in cells if flavour(inst.getMaster()) == "SL")
    for inst in cells:
        if wanted <= 0:
            break
        if flavour(inst.getMaster()) == "SL":
            continue
        name = f"{base_name(inst.getMaster())}_ASAP7_75t_SL"
        twin = next((lib.findMaster(name) for lib in libs if lib.findMaster(name)), None)
        if twin is not None and inst.swapMaster(twin):
            wanted -= 1


def self_test(level, path):
    """Each change below must add a failure, and the database as it stands must pass."""
    baseline = Check(load(path), level).run()
    for failure in baseline:
        print(f"the database as it stands: FAIL {failure}")

    def missing(block):
        return None

    def slvt(block):
        swap_to_slvt(block, SLVT_LIMIT + 5)
        return block

    def sparse(block):
        # standard cells removed until the slice lies just over one point under 54%, at 52.9%
        core = block.getCoreArea()
        checker = Check(block, level)
        used = checker.used()
        target = (UTILIZATION - UTILIZATION_TOLERANCE - 0.1) / 100 * area(core)
        excess = used["cell"] + used["tap"] + used["macro"] - target
        for inst in [inst for inst in block.getInsts() if checker.kind(inst) == "cell"]:
            if excess <= 0:
                break
            excess -= clipped_area(inst.getBBox(), core)
            odb.dbInst.destroy(inst)
        return block

    def shifted(block):
        inst = max((inst for inst in block.getInsts() if inst.getMaster().getName() == SLICE),
                   key=lambda inst: inst.getBBox().xMin())
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x + round(5.0 * block.getDbUnitsPerMicron()), y)
        return block

    def lowered(block):
        inst = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == SLICE),
                      key=lambda inst: inst.getBBox().xMin())[2]
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x, y - round(1.08 * block.getDbUnitsPerMicron()))
        return block

    def three_slices(block):
        odb.dbInst.destroy([inst for inst in block.getInsts() if inst.getMaster().getName() == SLICE][0])
        return block

    changes = [missing, slvt]
    changes += [sparse] if level == SLICE else [shifted, lowered, three_slices]
    missed = []
    for change in changes:
        failures = [failure for failure in Check(change(load(path)), level).run() if failure not in baseline]
        print(f"self-test {change.__name__}: {'caught' if failures else 'MISSED'}")
        for failure in failures:
            print(f"  {failure}")
        if not failures:
            missed.append(change.__name__)
    return missed, baseline


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=[SLICE, TOP])
parser.add_argument("--odb", help="the level's database, by default its 6_final.odb")
parser.add_argument("--build", default="build")
parser.add_argument("--self-test", action="store_true")
arguments = parser.parse_args()
path = arguments.odb or os.path.join(arguments.build, arguments.level, "6_final.odb")
print(f"check_measures {arguments.level} on {path}")

if arguments.self_test:
    missed, baseline = self_test(arguments.level, path)
    if missed:
        print(f"check_measures self-test {arguments.level}: FAIL, missed {' '.join(missed)}")
    elif baseline:
        print(f"check_measures self-test {arguments.level}: FAIL, every change caught but the database itself fails")
    else:
        print(f"check_measures self-test {arguments.level}: PASS, every change caught and the database passes")
    sys.exit(1 if missed or baseline else 0)

failures = Check(load(path), arguments.level).run()
for failure in failures:
    print(f"FAIL {failure}")
print(f"check_measures {arguments.level}: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
