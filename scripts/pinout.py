#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap
from pathlib import Path

PAD_COUNT = 94
BOND_CELL = "bondpad_70x70"
SIDES = ["west", "north", "east", "south"]
GAP_UM = 1.0  # largest gap allowed between a pad and its bond pad, and between a bond pad and its port


class CannotRun(Exception):
    pass


# LEF MACROS

def read_macros(paths):
    macros = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if size and kind:
                macros[name] = {
                    "size": (float(size.group(1)), float(size.group(2))),
                    "class": kind.group(1).split(),
                    "pins": set(re.findall(r"^\s*PIN\s+(\S+)", body, re.M)),
                }
    return macros


# DEF SECTIONS

def section(text, name, path):
    found = re.findall(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\s*$", text, re.M | re.S)
    if len(found) != 1:
        raise CannotRun(f"{path} has {len(found)} {name} sections")
    count, body = found[0]
    statements = [" ".join(part.split()) for part in body.split(";") if part.strip()]
    if len(statements) != int(count):
        raise CannotRun(f"{path}: {name} declares {count} entries and holds {len(statements)}")
    for statement in statements:
        if not statement.startswith("- "):
            raise CannotRun(f"{path}: unreadable {name} entry '{statement[:80]}'")
    return statements


# Box of a shape given in the frame of a placed origin, for the eight DEF orientations
def orient(x, y, orientation):
    turns = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
             "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}
    if orientation not in turns:
        raise CannotRun(f"unknown orientation {orientation}")
    return turns[orientation]


def read_def(path, macros):
    text = Path(path).read_text(errors="replace")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise CannotRun(f"{path} has no UNITS or no rectangular DIEAREA")
    scale = float(units.group(1))
    layout = {"die": tuple(int(value) / scale for value in die.groups()), "units": scale, "components": {}, "pins": [],
              "nets": {}}

    # COMPONENTS
    for statement in section(text, "COMPONENTS", path):
        match = re.match(r"- (\S+) (\S+)", statement)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        name, master = match.groups()
        if master not in macros:
            continue
        if not place:
            raise CannotRun(f"{path}: {name} ({master}) is not placed")
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        width, height = macros[master]["size"]
        if place.group(3) in ("W", "E", "FW", "FE"):
            width, height = height, width
        layout["components"][name] = {"master": master, "box": (x, y, x + width, y + height)}

    # PINS
    for statement in section(text, "PINS", path):
        match = re.match(r"- (\S+) \+ NET (\S+)", statement)
        if not match:
            raise CannotRun(f"{path}: unreadable pin '{statement[:80]}'")
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                            r" \+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        boxes = []
        for layer, *numbers, orientation in shapes:
            x1, y1, x2, y2, x, y = (int(number) for number in numbers)
            corners = [orient(x1, y1, orientation), orient(x2, y2, orientation)]
            xs, ys = [x + corner[0] for corner in corners], [y + corner[1] for corner in corners]
            boxes.append((layer, min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale))
        layout["pins"].append({"name": match.group(1), "net": match.group(2), "boxes": boxes,
                               "direction": direction.group(1) if direction else None,
                               "use": use.group(1) if use else "SIGNAL"})

    # NET CONNECTIONS
    # Only the connections ahead of the first option are read, which holds the routing too.
    for name in ("NETS", "SPECIALNETS"):
        for statement in section(text, name, path):
            head = statement.split(" + ")[0]
            net = head.split()[1]
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                if instance in layout["components"]:
                    layout["nets"][(instance, pin)] = net
    return layout


# PADS, BOND PADS AND PORTS

def side_of(box, die):
    gaps = {"west": box[0] - die[0], "south": box[1] - die[1], "east": die[2] - box[2], "north": die[3] - box[3]}
    return min(gaps, key=gaps.get)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


# A bond pad sits outside the pad's outer edge and faces its middle.
def bonds(pad_box, bond_box, side):
    x, y = centre(bond_box)
    if side in ("west", "east"):
        facing = pad_box[1] <= y <= pad_box[3]
        gap = pad_box[0] - bond_box[2] if side == "west" else bond_box[0] - pad_box[2]
    else:
        facing = pad_box[0] <= x <= pad_box[2]
        gap = pad_box[1] - bond_box[3] if side == "south" else bond_box[1] - pad_box[3]
    return facing and -GAP_UM <= gap <= GAP_UM


def over(box, point):
    return box[0] - GAP_UM <= point[0] <= box[2] + GAP_UM and box[1] - GAP_UM <= point[1] <= box[3] + GAP_UM


def find_pads(layout, macros, expected):
    components = layout["components"]
    pads = {name: part for name, part in components.items()
            if macros[part["master"]]["class"][:1] == ["PAD"] and "SPACER" not in macros[part["master"]]["class"]}
    bond_pads = {name: part for name, part in components.items() if part["master"] == BOND_CELL}
    if len(pads) != expected:
        raise CannotRun(f"found {len(pads)} pads, expected {expected}")

    rows = []
    used = set()
    for name, pad in sorted(pads.items()):
        side = side_of(pad["box"], layout["die"])

        # BOND PAD
        found = [bond for bond, part in bond_pads.items() if bonds(pad["box"], part["box"], side)]
        if len(found) != 1:
            raise CannotRun(f"pad {name} has {len(found)} bond pads on its {side} edge, expected 1")
        bond = found[0]
        if bond in used:
            raise CannotRun(f"bond pad {bond} serves two pads")
        used.add(bond)
        bond_centre = centre(bond_pads[bond]["box"])

        # PORT OVER THE BOND PAD
        ports = [pin for pin in layout["pins"] if any(over(bond_pads[bond]["box"], centre(box[1:])) for box in pin["boxes"])]
        if len(ports) != 1:
            raise CannotRun(f"bond pad {bond} of pad {name} lies under {len(ports)} ports, expected 1")
        port = ports[0]
        bond_net = layout["nets"].get((bond, "pad"))
        if bond_net != port["net"]:
            raise CannotRun(f"bond pad {bond} is on net {bond_net}, its port {port['name']} on {port['net']}")
        macro = macros[pad["master"]]
        if "pad" in macro["pins"]:
            pad_net = layout["nets"].get((name, "pad"))
            if pad_net != port["net"]:
                raise CannotRun(f"pad {name} drives net {pad_net}, its port {port['name']} is on {port['net']}")

        # DIRECTION
        if port["use"] in ("POWER", "GROUND"):
            direction = port["use"].lower()
        # The kit's tristate pads are the output pads with an enable pin.
        elif port["direction"] == "OUTPUT" and "c2p_en" in macro["pins"]:
            direction = "tristate output"
        elif port["direction"] in ("INPUT", "OUTPUT", "INOUT"):
            direction = port["direction"].lower()
        else:
            raise CannotRun(f"port {port['name']} has no direction")

        along = centre(pad["box"])[1] if side in ("west", "east") else centre(pad["box"])[0]
        rows.append({"side": side, "along": along, "port": port["name"], "cell": pad["master"],
                     "direction": direction, "bond": bond_centre, "instance": name, "box": pad["box"]})

    rows.sort(key=lambda row: (SIDES.index(row["side"]), row["along"]))
    for side in SIDES:
        for order, row in enumerate([row for row in rows if row["side"] == side], 1):
            row["order"] = order
    return rows


# DOCUMENT

def table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    def row(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, row(header), rule] + [row(line) for line in lines] + [rule])


def write(rows, layout, macros, out):
    die = layout["die"]
    bond_width, bond_height = macros[BOND_CELL]["size"]
    counts = {side: sum(row["side"] == side for row in rows) for side in SIDES}
    supplies = sum(row["direction"] in ("power", "ground") for row in rows)
    paragraphs = [
        f"Brookite-TSI has {len(rows)} pads on a die of {die[2] - die[0]:,.0f} um by {die[3] - die[1]:,.0f} um, "
        f"{len(rows) - supplies} signal pads and {supplies} supply pads. The west side has {counts['west']} pads, "
        f"the north {counts['north']}, the east {counts['east']} and the south {counts['south']}. Every pad has "
        f"its own {bond_width:g} um by {bond_height:g} um bond pad, placed between the pad and the die edge.",
        "Pads are numbered along each side, west and east from bottom to top, north and south from left to "
        "right. Bond pad centres are in um from the lower left corner of the die, seen from above. The port "
        "of a supply pad is the supply net that its bond pad carries.",
        "The table is generated from the final layout by ``scripts/pinout.py`` through ``make pinout``, so it "
        "is not edited by hand.",
    ]
    lines = [[row["side"].capitalize(), row["order"], row["port"], row["cell"], row["direction"],
              f"{row['bond'][0]:.3f}", f"{row['bond'][1]:.3f}"] for row in rows]
    title = "Brookite-TSI pinout"
    text = "\n\n".join(["=" * len(title) + "\n" + title + "\n" + "=" * len(title)]
                       + [textwrap.fill(paragraph, 100) for paragraph in paragraphs]
                       + [table(["Side", "Order", "Port", "Pad cell", "Direction", "Bond pad X", "Bond pad Y"], lines)])
    Path(out).write_text(text + "\n")


def main():
    parser = argparse.ArgumentParser(description="Pinout table from the final layout")
    parser.add_argument("--def", dest="def_file", required=True, help="the final layout's DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the pad and bond pad cells")
    parser.add_argument("--out", default="doc/pinout.rst")
    parser.add_argument("--pads", type=int, default=PAD_COUNT, help="number of pads that the ring must hold")
    arguments = parser.parse_args()

    try:
        for path in [arguments.def_file, *arguments.lef]:
            if not Path(path).is_file():
                raise CannotRun(f"missing file {path}")
        macros = read_macros(arguments.lef)
        if BOND_CELL not in macros:
            raise CannotRun(f"no LEF gives {BOND_CELL}")
        layout = read_def(arguments.def_file, macros)
        rows = find_pads(layout, macros, arguments.pads)
        write(rows, layout, macros, arguments.out)
    except (CannotRun, OSError, ValueError) as error:
        print(f"pinout: FAIL {error}")
        sys.exit(1)
    counts = ", ".join(f"{side} {sum(row['side'] == side for row in rows)}" for side in SIDES)
    print(f"pinout: {len(rows)} pads, each with a bond pad ({counts}) from {arguments.def_file}, wrote {arguments.out}")


if __name__ == "__main__":
    main()
