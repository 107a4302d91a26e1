import argparse
import sys
import tomllib

import odb

PADS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}
SIDES = "wnes"


class CannotRun(Exception):
    pass


def overlaps(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def contains(rect, x, y):
    return rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]


class Components:
    def __init__(self):
        self.parent = {}

    def find(self, node):
        self.parent.setdefault(node, node)
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def join(self, a, b):
        self.parent[self.find(a)] = self.find(b)


def rect_of(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def load(lefs, def_path):
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, lef)
    if db.getTech() is None or db.findMaster(PADS["VDD"]) is None:
        raise CannotRun("the LEF files give no technology or no supply pads")
    chip = odb.read_def(db.getTech(), def_path)
    if chip is None:
        raise CannotRun(f"cannot read {def_path}")
    return db, chip.getBlock()


# Supply wiring outside the core, as shapes and vias
def periphery_shapes(net, core):
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            rect = rect_of(box)
            if core[0] < rect[0] and rect[2] < core[2] and core[1] < rect[1] and rect[3] < core[3]:
                continue
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                if via is None:
                    raise CannotRun(f"{net.getName()} via without a definition at {rect}")
                layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                shapes.append(("via", layers, rect, None))
            else:
                shapes.append(("wire", {box.getTechLayer().getName()}, rect, box.getWireShapeType()))
    return shapes


# The pad ring uses these four orientations only
def to_die(inst, x, y):
    box = inst.getBBox()
    height = inst.getMaster().getHeight()
    orient = inst.getOrient()
    if orient == "R0":
        return box.xMin() + x, box.yMin() + y
    if orient == "MX":
        return box.xMin() + x, box.yMin() + height - y
    if orient == "R90":
        return box.xMin() + height - y, box.yMin() + x
    if orient == "MXR90":
        return box.xMin() + y, box.yMin() + x
    raise CannotRun(f"{inst.getName()} has orientation {orient}")


# Core rail of a supply pad, the pin shapes in the half of the pad towards the core
def pad_rails(inst, pin_name):
    master = inst.getMaster()
    mterm = master.findMTerm(pin_name)
    if mterm is None:
        raise CannotRun(f"{inst.getName()} has no pin {pin_name}")
    rails = []
    for mpin in mterm.getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            if layer is None or box.yMin() < master.getHeight() / 2:
                continue
            xa, ya = to_die(inst, box.xMin(), box.yMin())
            xb, yb = to_die(inst, box.xMax(), box.yMax())
            rails.append((layer.getName(), (min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb))))
    if not rails:
        raise CannotRun(f"{inst.getName()} has no core rail on {pin_name}")
    return rails


def side_of(inst, die):
    box = inst.getBBox()
    centre_x = (box.xMin() + box.xMax()) / 2
    centre_y = (box.yMin() + box.yMax()) / 2
    distances = {"w": centre_x - die[0], "e": die[2] - centre_x, "s": centre_y - die[1], "n": die[3] - centre_y}
    return min(distances, key=distances.get)


def check_net(block, net_name, sources, dbu):
    net = block.findNet(net_name)
    if net is None:
        raise CannotRun(f"no net {net_name}")
    core = rect_of(block.getCoreArea())
    die = rect_of(block.getDieArea())
    shapes = periphery_shapes(net, core)
    components = Components()

    # Join touching shapes, and vias to the shapes of their layers
    for i, (_, layers_i, rect_i, _) in enumerate(shapes):
        components.find(i)
        for j in range(i):
            _, layers_j, rect_j, _ = shapes[j]
            if layers_i & layers_j and overlaps(rect_i, rect_j):
                components.join(i, j)
    ring = {components.find(i) for i, shape in enumerate(shapes) if shape[3] == "RING"}
    if not ring:
        raise CannotRun(f"{net_name} has no ring shapes")

    pads = [inst for inst in block.getInsts() if inst.getMaster().getName() == PADS[net_name]]
    failures = []
    straps = []
    sides_seen = set()
    for inst in sorted(pads, key=lambda inst: inst.getName()):
        side = side_of(inst, die)
        sides_seen.add(side)
        joined = set()
        for layer, rail in pad_rails(inst, net_name.lower()):
            for i, (_, layers, rect, _) in enumerate(shapes):
                if layer in layers and overlaps(rail, rect):
                    joined.add(components.find(i))
        pad_box = rect_of(inst.getBBox())
        if joined & ring:
            # Strap shapes of this pad: joined wires between the core and the pad, within its span
            upright = side in "ns"
            for i, (kind, layers, rect, shape_type) in enumerate(shapes):
                if kind != "wire" or shape_type == "RING" or components.find(i) not in joined & ring:
                    continue
                within = (pad_box[0] <= rect[0] and rect[2] <= pad_box[2]) if upright else \
                    (pad_box[1] <= rect[1] and rect[3] <= pad_box[3])
                outside = {"w": rect[2] < core[0], "e": rect[0] > core[2], "s": rect[3] < core[1], "n": rect[1] > core[3]}
                if within and outside[side]:
                    straps.append((inst.getName(), side, next(iter(layers)), rect))
            print(f"feed_points: {net_name} pad {inst.getName()} side {side} joined to the ring")
        else:
            failures.append(f"{net_name} pad {inst.getName()} on side {side} is not joined to the ring")
    missing_sides = set(SIDES) - sides_seen
    if missing_sides:
        failures.append(f"{net_name} has no {PADS[net_name]} pad on side(s) {''.join(sorted(missing_sides))}")

    # Every source on a strap of a joined pad, one for each pad
    fed_pads = []
    for source in sources:
        if len(source) != 3:
            raise CannotRun(f"{net_name} source {source} is not [layer, x, y]")
        layer, x, y = source[0], round(source[1] * dbu), round(source[2] * dbu)
        hits = [strap for strap in straps if strap[2] == layer and contains(strap[3], x, y)]
        if hits:
            fed_pads.append(hits[0][0])
            print(f"feed_points: {net_name} source {layer} ({source[1]}, {source[2]}) on the strap of {hits[0][0]}")
        else:
            failures.append(f"{net_name} source {layer} ({source[1]}, {source[2]}) is not on a strap of a joined pad")
    for inst in pads:
        count = fed_pads.count(inst.getName())
        if count != 1:
            failures.append(f"{net_name} pad {inst.getName()} has {count} sources, not 1")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    try:
        with open(args.config, "rb") as stream:
            config = tomllib.load(stream)
        sources = config.get("power", {}).get("sources")
        if not sources or set(sources) != {"VDD", "VSS"}:
            raise CannotRun(f"{args.config} gives no [power] sources for VDD and VSS")
        db, block = load(args.lef, args.def_path)
        dbu = db.getTech().getDbUnitsPerMicron()
        failures = []
        for net_name in ("VDD", "VSS"):
            failures += check_net(block, net_name, sources[net_name], dbu)
    except (CannotRun, OSError, tomllib.TOMLDecodeError) as error:
        print(f"feed_points: FAIL cannot run: {error}")
        return 1

    for failure in failures:
        print(f"feed_points: FAIL {failure}")
    if failures:
        return 1
    print("feed_points: PASS every core supply pad is joined to the ring and fed at one source")
    return 0


if __name__ == "__main__":
    sys.exit(main())
