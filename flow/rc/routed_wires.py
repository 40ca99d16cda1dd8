"""Per-layer wire length of every routed net, and an RC network from a layer RC file on the same routes."""

import argparse
import re
import sys
import time

import odb
from openroad import Design, Tech


def read_layer_rc(path):
    """Layer and via R in kohm/um and kohm, C in fF/um, from set_layer_rc lines."""
    layers = {}
    vias = {}
    pattern = re.compile(r"^set_layer_rc -(layer|via) (\S+)((?: -\w+ \S+)+)\s*$")
    for line in open(path):
        if not line.startswith("set_layer_rc"):
            continue
        found = pattern.match(line)
        if not found:
            sys.exit("routed_wires: cannot read %r in %s" % (line.strip(), path))
        values = dict(re.findall(r"-(\w+) (\S+)", found.group(3)))
        values = {key: float(value) for key, value in values.items()}
        (layers if found.group(1) == "layer" else vias)[found.group(2)] = values
    if not layers:
        sys.exit("routed_wires: no set_layer_rc lines in %s" % path)
    return layers, vias


def cut_layer(shape):
    via = shape.getTechVia() or shape.getVia()
    return via.getBottomLayer().getUpperLayer().getName()


class Net:
    def __init__(self, net, dbu):
        self.net = net
        self.points = {}
        self.edges = []
        self.pins = {}
        self.lengths = {}
        self.vias = {}
        self.dbu = dbu

    def add_pin(self, node, term):
        self.pins.setdefault(node, []).append(term)

    def walk(self):
        iterator = odb.dbWirePathItr()
        iterator.begin(self.net.getWire())
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while iterator.getNextPath(path):
            node = path.junction_id
            self.points[node] = (path.point.x(), path.point.y())
            if path.is_short:
                self.edges.append((path.short_junction, node, None, 0.0))
            for term in (path.iterm, path.bterm):
                if term:
                    self.add_pin(node, term)
            while iterator.getNextShape(shape):
                target = shape.junction_id
                point = (shape.point.x(), shape.point.y())
                self.points[target] = point
                if shape.shape.isVia():
                    layer = cut_layer(shape.shape)
                    self.vias[layer] = self.vias.get(layer, 0) + 1
                    self.edges.append((node, target, layer, 0.0))
                else:
                    start = self.points[node]
                    length = (abs(point[0] - start[0]) + abs(point[1] - start[1])) / self.dbu
                    layer = shape.layer.getName()
                    if length > 0:
                        self.lengths[layer] = self.lengths.get(layer, 0.0) + length
                    self.edges.append((node, target, layer if length > 0 else None, length))
                for term in (shape.iterm, shape.bterm):
                    if term:
                        self.add_pin(target, term)
                node = target

    def terms(self):
        return [term for term in self.net.getITerms() if not term.getSigType() in ("POWER", "GROUND")] + list(self.net.getBTerms())


def escape(name):
    # the extraction's own SPEF escapes the hierarchy dots of flat names
    return name.replace(".", "\\.")


def term_key(term):
    if isinstance(term, odb.dbITerm):
        return ("I", term.getInst().getName(), term.getMTerm().getName())
    return ("P", term.getName())


def term_location(term):
    if isinstance(term, odb.dbITerm):
        found, x, y = term.getAvgXY()
        if found:
            return x, y
    box = term.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def direction(term):
    io = term.getIoType() if isinstance(term, odb.dbBTerm) else term.getMTerm().getIoType()
    return {"INPUT": "I", "OUTPUT": "O"}.get(io, "B")


def routed_nets(block):
    dbu = block.getDbUnitsPerMicron()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        routed = Net(net, dbu)
        routed.walk()
        yield routed


def write_lengths(block, path, layer_names, via_names):
    unrouted = 0
    with open(path, "w") as handle:
        handle.write("\t".join(["net", "type", "pins", "unreached"] + layer_names + via_names) + "\n")
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            if net.getWire() is None:
                if len(net.getITerms()) + len(net.getBTerms()) > 1:
                    unrouted += 1
                continue
            routed = Net(net, block.getDbUnitsPerMicron())
            routed.walk()
            reached = set(term_key(term) for terms in routed.pins.values() for term in terms)
            terms = routed.terms()
            unreached = sum(1 for term in terms if term_key(term) not in reached)
            row = [net.getName(), net.getSigType(), str(len(terms)), str(unreached)]
            row += ["%.4f" % routed.lengths.get(layer, 0.0) for layer in layer_names]
            row += [str(routed.vias.get(via, 0)) for via in via_names]
            handle.write("\t".join(row) + "\n")
    return unrouted


def write_spef(block, path, layer_rc):
    layers, vias = layer_rc
    names = {}

    def mapped(name):
        if name not in names:
            names[name] = "*%d" % (len(names) + 1)
        return names[name]

    body = []
    attached = 0
    for routed in routed_nets(block):
        caps = {}
        resistors = []
        node_name = {}
        for node, terms in routed.pins.items():
            node_name[node] = terms[0]
            for extra in terms[1:]:
                resistors.append((terms[0], extra, 0.0))

        def name_of(node):
            return node_name.get(node, node)

        for source, target, layer, length in routed.edges:
            if layer is None:
                resistance = 0.0
            elif layer in vias:
                resistance = vias[layer]["resistance"]
                capacitance = vias[layer].get("capacitance", 0.0)
                for node in (source, target):
                    caps[name_of(node)] = caps.get(name_of(node), 0.0) + capacitance / 2
            else:
                if layer not in layers:
                    sys.exit("routed_wires: no R and C for layer %s" % layer)
                resistance = layers[layer]["resistance"] * length
                for node in (source, target):
                    caps[name_of(node)] = caps.get(name_of(node), 0.0) + layers[layer]["capacitance"] * length / 2
            resistors.append((name_of(source), name_of(target), resistance))

        # a pin that the wire never reaches hangs on the nearest node
        reached = set(term_key(term) for terms in routed.pins.values() for term in terms)
        for term in routed.terms():
            if term_key(term) in reached:
                continue
            x, y = term_location(term)
            nearest = min(routed.points, key=lambda node: abs(routed.points[node][0] - x) + abs(routed.points[node][1] - y))
            resistors.append((name_of(nearest), term, 0.0))
            attached += 1

        def spef_node(item):
            if isinstance(item, int):
                return "%s:%d" % (mapped(escape(routed.net.getName())), item)
            if isinstance(item, odb.dbITerm):
                return "%s:%s" % (mapped(escape(item.getInst().getName())), item.getMTerm().getName())
            return item.getName()

        total = sum(caps.values())
        lines = ["*D_NET %s %.6g" % (mapped(escape(routed.net.getName())), total / 1000), "*CONN"]
        for term in routed.terms():
            if isinstance(term, odb.dbITerm):
                lines.append("*I %s %s *D %s" % (spef_node(term), direction(term), term.getInst().getMaster().getName()))
            else:
                lines.append("*P %s %s" % (spef_node(term), direction(term)))
        lines.append("*CAP")
        for index, (node, capacitance) in enumerate(caps.items(), 1):
            lines.append("%d %s %.6g" % (index, spef_node(node), capacitance / 1000))
        lines.append("*RES")
        for index, (source, target, resistance) in enumerate(resistors, 1):
            # zero-length joins get a milliohm, so every pin stays a node of its own
            lines.append("%d %s %s %.6g" % (index, spef_node(source), spef_node(target), max(resistance * 1000, 1e-3)))
        lines += ["*END", ""]
        body.append("\n".join(lines))

    with open(path, "w") as handle:
        handle.write('*SPEF "ieee 1481-1999"\n*DESIGN "%s"\n*DATE "%s"\n*VENDOR "anomaly detector flow"\n' % (block.getName(), time.ctime()))
        handle.write('*PROGRAM "flow/rc/routed_wires.py"\n*VERSION "1"\n')
        handle.write('*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n')
        handle.write("*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n*NAME_MAP\n")
        for name, index in names.items():
            handle.write("%s %s\n" % (index, name))
        handle.write("\n")
        handle.write("\n".join(body))
    return attached


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--lengths")
    parser.add_argument("--spef")
    parser.add_argument("--layer-rc")
    args = parser.parse_args()
    if bool(args.spef) != bool(args.layer_rc):
        parser.error("--spef and --layer-rc go together")

    tech = Tech()
    design = Design(tech)
    design.readDb(args.database)
    block = design.getBlock()
    odb.orderWires(design.getLogger(), block)

    routing = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    cuts = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "CUT"]
    if args.lengths:
        unrouted = write_lengths(block, args.lengths, routing, cuts)
        print("routed_wires: lengths of %s in %s, %d nets with pins and no wire" % (args.database, args.lengths, unrouted))
    if args.spef:
        attached = write_spef(block, args.spef, read_layer_rc(args.layer_rc))
        print("routed_wires: %s from %s on the routes of %s, %d pins not reached by their wire" % (args.spef, args.layer_rc, args.database, attached))


main()
