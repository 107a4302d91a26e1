import argparse
import collections
import re
import sys

TOP_LAYERS = ("TopMetal1", "TopMetal2", "TopVia1", "TopVia2")
ROUTING_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class Net:
    def __init__(self, name):
        self.name = name
        self.pins = []
        self.paths = []


def read_def(path):
    """Nets of a DEF with their pins and wiring paths, and the GCell grid."""
    nets = {}
    grid = {}
    units = 1000
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if match:
        units = int(match.group(1))
    for axis, start, count, step in re.findall(r"^GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+)", text, re.M):
        grid[axis] = (int(start), int(step))
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        sys.exit(f"rerouted_nets: FAIL no NETS section in {path}")
    for statement in section.group(1).split(";\n"):
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        net = Net(tokens[1])
        index = 2
        routing = False
        path = None
        while index < len(tokens):
            token = tokens[index]
            if token == "+":
                keyword = tokens[index + 1]
                routing = keyword in ROUTING_STARTS
                index += 2
                if routing:
                    path = [keyword]
                    net.paths.append(path)
                elif keyword not in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN", "ORIGINAL"):
                    routing = False
                else:
                    index += 1
                continue
            if routing:
                if token == "NEW":
                    path = []
                    net.paths.append(path)
                else:
                    path.append(token)
            elif token == "(":
                net.pins.append(f"{tokens[index + 1]}/{tokens[index + 2]}")
                index += 3
            index += 1
        nets[net.name] = net
    return nets, grid, units


def resolve(path):
    """A path with its '*' coordinates filled in, as a hashable tuple, and its layer and boxes."""
    tokens = [token for token in path if token not in ROUTING_STARTS]
    layer = tokens[0] if tokens else ""
    resolved = []
    boxes = []
    last = None
    points = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(" and index + 3 < len(tokens) and tokens[index + 3] == ")":
            x = last[0] if tokens[index + 1] == "*" else int(tokens[index + 1])
            y = last[1] if tokens[index + 2] == "*" else int(tokens[index + 2])
            last = (x, y)
            points.append(last)
            resolved.append(f"({x},{y})")
            index += 4
            continue
        if token == "(" and index + 4 < len(tokens) and tokens[index + 4] == ")":
            x = last[0] if tokens[index + 1] == "*" else int(tokens[index + 1])
            y = last[1] if tokens[index + 2] == "*" else int(tokens[index + 2])
            last = (x, y)
            points.append(last)
            resolved.append(f"({x},{y},{tokens[index + 3]})")
            index += 5
            continue
        if token == "RECT" and last is not None:
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
            boxes.append((last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
            resolved.append(f"RECT({dx1},{dy1},{dx2},{dy2})")
            index += 7
            continue
        resolved.append(token)
        index += 1
    for first, second in zip(points, points[1:]):
        boxes.append((min(first[0], second[0]), min(first[1], second[1]),
                      max(first[0], second[0]), max(first[1], second[1])))
    if len(points) == 1:
        boxes.append((points[0][0], points[0][1], points[0][0], points[0][1]))
    return tuple(resolved), layer, boxes


def wiring(net):
    shapes = collections.Counter()
    geometry = {}
    for path in net.paths:
        key, layer, boxes = resolve(path)
        if not key:
            continue
        shapes[key] += 1
        geometry[key] = (layer, boxes)
    return shapes, geometry


def box_distance(first, second):
    dx = max(0, first[0] - second[2], second[0] - first[2])
    dy = max(0, first[1] - second[3], second[1] - first[3])
    return (dx * dx + dy * dy) ** 0.5


def gcells(boxes, grid):
    (x0, step_x), (y0, step_y) = grid["X"], grid["Y"]
    cells = set()
    for box in boxes:
        for column in range((box[0] - x0) // step_x, (box[2] - x0) // step_x + 1):
            for row in range((box[1] - y0) // step_y, (box[3] - y0) // step_y + 1):
                cells.add((column, row))
    return cells


def read_touched(path):
    with open(path) as stream:
        return [line.split()[1] for line in stream if line.startswith("net ")]


def main():
    parser = argparse.ArgumentParser(description="List the nets whose wiring differs between two DEFs")
    parser.add_argument("--release", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--spares", help="the layout step's report with the touched nets")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    release, grid, units = read_def(args.release)
    revision, revision_grid, _ = read_def(args.revision)
    if len(grid) < 2:
        grid = revision_grid
    faults = []

    # NETS WHOSE PINS OR WIRING CHANGED
    removed = sorted(set(release) - set(revision))
    added = sorted(set(revision) - set(release))
    for name in removed:
        faults.append(f"net {name} is gone")
    pins_changed = {name for name in revision
                    if name not in release or sorted(release[name].pins) != sorted(revision[name].pins)}
    rerouted = {}
    for name in sorted(revision):
        new_shapes, new_geometry = wiring(revision[name])
        if name in release:
            old_shapes, old_geometry = wiring(release[name])
        else:
            old_shapes, old_geometry = collections.Counter(), {}
        if new_shapes == old_shapes:
            continue
        gone = old_shapes - new_shapes
        came = new_shapes - old_shapes
        boxes = [box for key in gone for box in old_geometry[key][1]]
        boxes += [box for key in came for box in new_geometry[key][1]]
        layers = sorted({old_geometry[key][0] for key in gone} | {new_geometry[key][0] for key in came})
        rerouted[name] = dict(old=sum(old_shapes.values()), new=sum(new_shapes.values()),
                              gone=sum(gone.values()), came=sum(came.values()), boxes=boxes, layers=layers)
        for key in came:
            if new_geometry[key][0] in TOP_LAYERS:
                faults.append(f"net {name} is wired on {new_geometry[key][0]}")

    # THE ECO'S OWN NETS
    eco_nets = sorted(pins_changed)
    if args.spares:
        touched = read_touched(args.spares)
        if sorted(touched) != eco_nets:
            faults.append(f"the layout step touched {len(touched)} nets, and {len(eco_nets)} changed pins")
    eco_boxes = {}
    for name in eco_nets:
        boxes = []
        for nets in (release, revision):
            if name in nets:
                _, geometry = wiring(nets[name])
                boxes += [box for _, net_boxes in geometry.values() for box in net_boxes]
        eco_boxes[name] = boxes
    eco_gcells = {name: gcells(boxes, grid) for name, boxes in eco_boxes.items()}

    # CAUSES
    rows = []
    causes = collections.Counter()
    for name, change in sorted(rerouted.items()):
        if name in pins_changed:
            cause = "ECO net: its pins changed"
            nearest, distance, common = "-", 0.0, 0
        else:
            own = gcells(change["boxes"], grid)
            nearest, distance, common = "-", float("inf"), 0
            for eco_name, boxes in eco_boxes.items():
                overlap = len(own & eco_gcells[eco_name])
                gap = min((box_distance(a, b) for a in change["boxes"] for b in boxes), default=float("inf"))
                if overlap > common or (overlap == common and gap < distance):
                    nearest, distance, common = eco_name, gap, max(common, overlap)
            distance /= units
            if common:
                cause = "ripped up and routed again: its changed wires share GCells with an ECO net"
            elif distance < 10.0:
                cause = "pushed aside: its changed wires lie within 10 um of an ECO net"
            else:
                cause = "over 10 um from every ECO net: the wiring data shows no cause"
        causes[cause] += 1
        rows.append((name, "yes" if name in pins_changed else "no", change, cause, nearest, distance, common))

    with open(args.report, "w") as report:
        report.write(f"release {args.release}\nrevision {args.revision}\n")
        report.write(f"GCell {grid['X'][1] / units:g} x {grid['Y'][1] / units:g} um\n\n")
        report.write(f"{'net':<48} {'pins':<5} {'old':>5} {'new':>5} {'gone':>5} {'came':>5} "
                     f"{'nearest ECO net':<28} {'um':>8} {'gcells':>6}  layers / cause\n")
        for name, pins, change, cause, nearest, distance, common in rows:
            report.write(f"{name:<48} {pins:<5} {change['old']:5d} {change['new']:5d} {change['gone']:5d} "
                         f"{change['came']:5d} {nearest:<28} {distance:8.2f} {common:6d}  "
                         f"{','.join(change['layers'])} / {cause}\n")
        report.write("\n")
        for cause, count in causes.most_common():
            report.write(f"{count:6d}  {cause}\n")
        for fault in faults:
            report.write(f"FAIL {fault}\n")

    untouched = sum(1 for row in rows if row[1] == "no")
    print(f"rerouted_nets: {len(revision)} nets, {len(added)} new, {len(removed)} gone, "
          f"{len(rerouted)} with changed wiring: {len(rerouted) - untouched} ECO nets, {untouched} others")
    for cause, count in causes.most_common():
        print(f"rerouted_nets: {count:6d}  {cause}")
    print(f"rerouted_nets: table in {args.report}")
    for fault in faults:
        print(f"rerouted_nets: FAIL {fault}")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
