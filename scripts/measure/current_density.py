import argparse
import csv
import sys

import odb

# The drop limit is stated at 1.25 times full-load power, and sign-off's analysis runs at full load.
SCALE = 1.25


class CannotRun(Exception):
    pass


def density_limits(tech_lef):
    limits = {}
    layer = None
    with open(tech_lef) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                limits[layer] = float(words[2])
    if not limits:
        raise CannotRun(f"{tech_lef} gives no DCCURRENTDENSITY")
    return limits


# Narrowest supply wire of the net on each metal layer, in um
def narrowest_wires(def_path, lefs, net_name):
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), def_path)
    if chip is None:
        raise CannotRun(f"cannot read {def_path}")
    net = chip.getBlock().findNet(net_name)
    if net is None:
        raise CannotRun(f"no net {net_name} in {def_path}")
    dbu = db.getTech().getDbUnitsPerMicron()
    widths = {}
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                continue
            layer = box.getTechLayer().getName()
            width = min(box.getDX(), box.getDY()) / dbu
            widths[layer] = min(width, widths.get(layer, width))
    return widths


def cut_layer_between(tech, lower, upper):
    layers = [layer.getName() for layer in tech.getLayers()]
    if lower not in layers or upper not in layers:
        raise CannotRun(f"no layers {lower} and {upper} in the technology")
    low, high = sorted((layers.index(lower), layers.index(upper)))
    cuts = [name for name in layers[low + 1:high] if tech.findLayer(name).getType() == "CUT"]
    if len(cuts) != 1:
        raise CannotRun(f"no single cut layer between {lower} and {upper}")
    return cuts[0]


# Largest segment current on each metal layer and between each pair of layers, in mA
def largest_currents(path):
    largest = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or len(header) != 7 or header[6] != "Current":
            raise CannotRun(f"{path} does not start with the expected header")
        for number, row in enumerate(reader, start=2):
            if len(row) != 7:
                raise CannotRun(f"{path}:{number} has {len(row)} fields")
            try:
                current = abs(float(row[6])) * 1e3
                location = (float(row[1]), float(row[2]))
            except ValueError:
                raise CannotRun(f"{path}:{number} cannot be parsed")
            key = (row[0], row[3])
            if current > largest.get(key, (-1.0,))[0]:
                largest[key] = (current, location)
    if not largest:
        raise CannotRun(f"{path} has no segments")
    return largest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="sign-off's ir folder")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    failures = 0
    try:
        limits = density_limits(args.lef[0])
        tech_db = odb.dbDatabase.create()
        odb.read_lef(tech_db, args.lef[0])
        tech = tech_db.getTech()
        for net in args.nets:
            widths = narrowest_wires(args.def_path, args.lef, net)
            for (first, second), (current, location) in sorted(largest_currents(f"{args.ir}/{net}.current.csv").items()):
                scaled = current * SCALE
                if first == second:
                    if first not in limits:
                        raise CannotRun(f"no limit for {first}")
                    if first in widths:
                        width, kind = widths[first], "narrowest wire"
                    else:
                        # Pin and via-stack segments only: held to the layer's minimum width
                        width, kind = tech.findLayer(first).getWidth() / tech.getDbUnitsPerMicron(), "minimum width"
                        if width <= 0:
                            raise CannotRun(f"{first} has no minimum width")
                    allowed = width * limits[first]
                    what = f"{first}, {kind} {width:.2f} um"
                else:
                    cut = cut_layer_between(tech, first, second)
                    if cut not in limits:
                        raise CannotRun(f"no limit for {cut}")
                    allowed = limits[cut]
                    what = f"{first} to {second}, one {cut} cut"
                share = scaled / allowed
                verdict = "met" if share <= 1.0 else "over"
                failures += share > 1.0
                print(f"current_density: {net} {what}: {scaled:.4f} mA at 1.25 times full load "
                      f"at ({location[0]:.1f}, {location[1]:.1f}), limit {allowed:.3f} mA, {share:.1%}, {verdict}")
    except (CannotRun, OSError) as error:
        print(f"current_density: FAIL cannot run: {error}")
        return 1

    if failures:
        print(f"current_density: FAIL {failures} layers over their limit")
        return 1
    print("current_density: PASS every supply layer and via within its DC current density")
    return 0


if __name__ == "__main__":
    sys.exit(main())
