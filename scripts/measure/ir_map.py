#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

import klayout.db as db
import klayout.lay as lay
import numpy

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
import pinout  # noqa: E402

SPEC_FACTOR = 1.25  # the specification holds the drop at 1.25 times full-load power
FULL_LOAD_WINDOW = ("full_load_start_ns", "full_load_end_ns")
PIXEL_UM = 10.0
RAMP = [(0.0, (40, 60, 200)), (0.25, (0, 170, 220)), (0.5, (40, 190, 60)), (0.75, (240, 210, 0)), (1.0, (220, 30, 30))]
EMPTY = (225, 225, 225)
TEXT_UM = 55.0


class CannotRun(Exception):
    pass


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(a + (b - a) * share for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


# SIGN-OFF INPUTS

def read_power_settings(config):
    power = {}
    files = [Path(config)]
    while files:
        path = files.pop(0)
        if not path.is_file():
            raise CannotRun(f"missing configuration {path}")
        with open(path, "rb") as stream:
            settings = tomllib.load(stream)
        for key, value in settings.get("power", {}).items():
            if key in power:
                raise CannotRun(f"power.{key} is set twice, again in {path}")
            power[key] = value
        include = settings.get("include", [])
        files += [Path(name) for name in ([include] if isinstance(include, str) else include)]
    return power


def read_ir_log(path):
    if not path.is_file():
        raise CannotRun(f"missing file {path}")
    text = path.read_text(errors="replace")
    figures = {}
    for key, label in (("watts", "Total power"), ("supply", "Supply voltage"), ("worst", "Worstcase IR drop")):
        match = re.search(rf"^{label}\s*:\s*(\S+)\s+[WV]\s*$", text, re.M)
        if not match:
            raise CannotRun(f"{path} gives no '{label}'")
        figures[key] = float(match.group(1))
    if "SCRIPT FINISHED" not in text:
        raise CannotRun(f"{path} does not end with SCRIPT FINISHED")
    return figures


def read_nodes(path):
    if not path.is_file():
        raise CannotRun(f"missing file {path}")
    nodes = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        wanted = {"Instance", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not wanted <= set(reader.fieldnames):
            raise CannotRun(f"{path} lacks the columns {', '.join(sorted(wanted))}")
        for row in reader:
            try:
                nodes.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"]), row["Instance"]))
            except (TypeError, ValueError):
                raise CannotRun(f"{path} has an unreadable row: {row}")
    if not nodes:
        raise CannotRun(f"{path} holds no node")
    return nodes


def signoff_corner(report, power):
    if "corner" in power:
        return power["corner"]
    if not report.is_file():
        raise CannotRun(f"missing file {report}")
    for item in json.loads(report.read_text()).get("checks", {}).get("power", {}).get("items", []):
        match = re.search(r"\bcorner (\S+)", item.get("text", ""))
        if item.get("name") == "total" and match:
            return match.group(1).rstrip(",")
    raise CannotRun(f"{report} names no corner for the power check")


# FULL-LOAD POWER

# Sign-off's power is the workload's average over its window, and over the whole run when
# power.from_ns and power.to_ns are not set. Only the full-load window gives full-load power, so
# any other window is scaled by a full-load power report of the same layout.
def scale_factor(power, signoff_mw, arguments, signoff_dir):
    window = (power.get("from_ns"), power.get("to_ns"))
    if window == FULL_LOAD_WINDOW:
        return SPEC_FACTOR, [f"sign-off power {signoff_mw:.3f} mW is over the full-load window"
                             f" ({window[0]} to {window[1]}), so drops are scaled by {SPEC_FACTOR:g}"]
    if not arguments.full_load:
        raise CannotRun(f"sign-off power is over the window {window}, not full load, and no full-load report is given")
    report = Path(arguments.full_load)
    if not report.is_file():
        raise CannotRun(f"missing file {report}")
    values = {}
    for line in report.read_text(errors="replace").splitlines():
        key, _, value = line.partition(" ")
        values.setdefault(key, value.strip())
    for key in ("test", "corner", "netlist", "window_ns", "standard_cells_mw", "macro_mw", "end"):
        if key not in values:
            raise CannotRun(f"{report} gives no '{key}'")
    netlist = signoff_dir / "layout" / "final.v"
    if Path(values["netlist"]).resolve() != netlist.resolve():
        raise CannotRun(f"{report} is of {values['netlist']}, not of the sign-off layout {netlist}")
    if report.stat().st_mtime < netlist.stat().st_mtime:
        raise CannotRun(f"{report} is older than {netlist}")
    corner = signoff_corner(signoff_dir / "report.json", power)
    if values["corner"] != corner:
        raise CannotRun(f"{report} is at {values['corner']}, sign-off power at {corner}")
    try:
        full_mw = float(values["standard_cells_mw"]) + float(values["macro_mw"])
        start, end = (int(value) for value in values["window_ns"].split())
    except ValueError:
        raise CannotRun(f"{report} has unreadable figures")
    factor = SPEC_FACTOR * full_mw / signoff_mw
    window_text = "the whole workload run" if window == (None, None) else f"the window {window[0]} to {window[1]}"
    return factor, [
        f"sign-off power {signoff_mw:.3f} mW is the average over {window_text}, not full load",
        f"full load {full_mw:.3f} mW (standard cells and macros, {values['test']} {start} to {end} ns, {corner})"
        f" from {report}",
        f"drops are scaled by {SPEC_FACTOR:g} x {full_mw:.3f} / {signoff_mw:.3f} = {factor:.3f}, because the static"
        f" drop is linear in current, with sign-off's spread of current kept",
    ]


# FEED POINTS AND PADS

def run_sources(path, units):
    if not path.is_file():
        raise CannotRun(f"missing file {path}")
    line = next((line for line in path.read_text(errors="replace").splitlines() if line.startswith("set ::so::sources ")), "")
    found = re.findall(r'\[list "(\S+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line)
    return [(layer, *(int(value) / units for value in box)) for layer, *box in found]


# Feed points are drawn from the configuration, so they must be those that the sign-off run used.
def feed_points(power, net, pads, config, ir_dir, units):
    sources = power.get("sources", {}).get(net)
    used = run_sources(ir_dir / f"{net}.tcl", units)
    if sources is None:
        if used:
            raise CannotRun(f"{config} gives no power.sources.{net}, but the sign-off run fed {net} at {len(used)} points")
        return [row["bond"] for row in pads], "its block pins on the bond pads"
    points = []
    for source in sources:
        if len(source) != 3 or not isinstance(source[0], str) or not all(isinstance(value, (int, float)) for value in source[1:]):
            raise CannotRun(f"power.sources.{net} has an unreadable entry {source}")
        points.append((float(source[1]), float(source[2])))
        matches = [box for box in used if box[0] == source[0] and box[1] - 0.01 <= source[1] <= box[3] + 0.01
                   and box[2] - 0.01 <= source[2] <= box[4] + 0.01]
        if len(matches) != 1:
            raise CannotRun(f"power.sources.{net} entry {source} of {config} is not a feed point of the sign-off run"
                            f" in {ir_dir}; the run used {used}")
    if len(used) != len(points):
        raise CannotRun(f"{config} gives {len(points)} feed points of {net}, the sign-off run used {len(used)}")
    return points, f"power.sources of {config}"


# PICTURE

def raster(drops, die):
    columns, rows = int((die[2] - die[0]) / PIXEL_UM) + 1, int((die[3] - die[1]) / PIXEL_UM) + 1
    grid = numpy.full((rows, columns), numpy.nan)
    x = numpy.clip(((drops[:, 0] - die[0]) / PIXEL_UM).astype(int), 0, columns - 1)
    y = numpy.clip(((drops[:, 1] - die[1]) / PIXEL_UM).astype(int), 0, rows - 1)
    worst = numpy.full((rows, columns), -numpy.inf)
    numpy.maximum.at(worst, (y, x), drops[:, 2])
    grid[numpy.isfinite(worst)] = worst[numpy.isfinite(worst)]

    # Nodes sit on rows and straps, so an empty pixel beside a node takes the worst of its neighbours.
    for _ in range(2):
        padded = numpy.pad(grid, 1, constant_values=numpy.nan)
        around = numpy.stack([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                              for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        seen = numpy.isfinite(around).any(axis=0)
        nearest = numpy.where(seen, numpy.nanmax(numpy.where(numpy.isfinite(around), around, -numpy.inf), axis=0), numpy.nan)
        grid = numpy.where(numpy.isnan(grid), nearest, grid)
    return grid


def image(grid, scale, trans):
    rows, columns = grid.shape
    pixels = [EMPTY if numpy.isnan(value) else colour(value / scale) for value in grid.ravel()]
    red, green, blue = ([float(pixel[channel]) for pixel in pixels] for channel in range(3))
    picture = lay.Image(columns, rows, trans, red, green, blue)
    picture.min_value = 0.0
    picture.max_value = 255.0
    return picture


class Sheet:
    def __init__(self):
        self.view = lay.LayoutView()
        for key, value in {"background-color": "#ffffff", "grid-visible": "false", "text-font": "2",
                           "text-lazy-rendering": "false", "apply-text-trans": "true",
                           "text-color": "#000000"}.items():
            self.view.set_config(key, value)
        index = self.view.create_layout(False)
        self.layout = self.view.cellview(index).layout()
        self.cell = self.layout.create_cell("ir_map")
        self.view.cellview(index).cell = self.cell
        self.layers = {}

    def layer(self, name, colour, filled, width):
        if name not in self.layers:
            number = len(self.layers) + 1
            self.layers[name] = self.layout.layer(number, 0)
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            properties.frame_color = colour
            properties.fill_color = colour
            properties.dither_pattern = 0 if filled else 1
            properties.width = width
            self.view.insert_layer(self.view.end_layers(), properties)
        return self.layers[name]

    # Texts take the view's text colour, and their layer is white to hide the origin marks.
    def text(self, words, x, y, size=TEXT_UM, right=False):
        text = db.DText(words, db.DTrans(x, y), size, -1)
        text.halign = db.HAlign.HAlignRight if right else db.HAlign.HAlignLeft
        self.cell.shapes(self.layer("text", 0xffffff, False, 2)).insert(text)

    def box(self, name, box, colour, filled=False, width=2):
        self.cell.shapes(self.layer(name, colour, filled, width)).insert(db.DBox(*box))

    def ring(self, name, x, y, radius, colour):
        outer = db.DPolygon(db.DBox(x - radius, y - radius, x + radius, y + radius)).round_corners(0, radius, 64)
        inner = db.DPolygon(db.DBox(x - 0.6 * radius, y - 0.6 * radius, x + 0.6 * radius, y + 0.6 * radius)).round_corners(0, 0.6 * radius, 64)
        region = db.Region(outer.to_itype(0.001)) - db.Region(inner.to_itype(0.001))
        layer = self.layer(name, colour, True, 1)
        for polygon in region.each():
            self.cell.shapes(layer).insert(polygon.to_dtype(0.001))


def render(panels, die, scale_mv, notes, png):
    sheet = Sheet()
    width, height = die[2] - die[0], die[3] - die[1]
    gap = 0.12 * width
    for number, panel in enumerate(panels):
        left = die[0] + number * (width + gap)
        shift = left - die[0]
        sheet.view.insert_image(image(panel["grid"], scale_mv, db.DCplxTrans(PIXEL_UM, 0, False, left, die[1])))
        sheet.box("die", (left, die[1], left + width, die[3]), 0x000000, width=1)

        # PADS, FEED POINTS AND WORST NODE
        for row in panel["pads"]:
            box = row["box"]
            sheet.box("pads", (box[0] + shift, box[1], box[2] + shift, box[3]), 0x000000, width=3)
        for x, y in panel["feeds"]:
            sheet.box("feeds", (x + shift - 35, y - 35, x + shift + 35, y + 35), 0xd000d0, filled=True)
        x, y = panel["worst"][0] + shift, panel["worst"][1]
        sheet.ring("worst", x, y, 70, 0x000000)
        label = f"worst {panel['worst'][2]:.2f} mV at ({panel['worst'][0]:.0f}, {y:.0f})"
        on_left = x - shift < die[0] + 0.6 * width
        sheet.text(label, x + 100 if on_left else x - 100, y + 80, right=not on_left)
        sheet.text(panel["title"], left, die[3] + 0.6 * TEXT_UM, size=1.3 * TEXT_UM)

    # SCALE BAR
    bar_left = die[0] + len(panels) * width + (len(panels) - 0.5) * gap
    steps = 64
    bar = numpy.array([[scale_mv * step / (steps - 1)] * 4 for step in range(steps)])
    step_um = height / steps
    sheet.view.insert_image(image(bar, scale_mv, db.DCplxTrans(step_um, 0, False, bar_left, die[1])))
    sheet.text("0 mV", bar_left + 5 * step_um, die[1])
    sheet.text(f"{scale_mv:.2f} mV", bar_left + 5 * step_um, die[3] - TEXT_UM)

    # LEGEND AND NOTES
    legend_y = die[1] - 2.0 * TEXT_UM
    sheet.box("feeds", (die[0], legend_y, die[0] + 70, legend_y + 70), 0xd000d0, filled=True)
    sheet.text("feed point", die[0] + 120, legend_y + 5)
    sheet.box("pads", (die[0] + 800, legend_y - 30, die[0] + 840, legend_y + 100), 0x000000, width=3)
    sheet.text("core supply pad of the net", die[0] + 900, legend_y + 5)
    sheet.ring("worst", die[0] + 2700, legend_y + 35, 45, 0x000000)
    sheet.text("worst drop", die[0] + 2780, legend_y + 5)
    for number, note in enumerate(notes):
        sheet.text(note, die[0], legend_y - (number + 1.6) * 1.6 * TEXT_UM, size=0.8 * TEXT_UM)

    bottom = legend_y - (len(notes) + 1.6) * 1.6 * TEXT_UM
    frame = db.DBox(die[0], bottom, bar_left + 30 * step_um, die[3] + 2.5 * TEXT_UM).enlarged(0.02 * width)
    sheet.view.max_hier()
    sheet.view.zoom_box(frame)
    pixels = 2400
    sheet.view.save_image(str(png), pixels, int(pixels * frame.height() / frame.width()))


def main():
    parser = argparse.ArgumentParser(description="Map of the static supply drop from the sign-off run's voltage files")
    parser.add_argument("--ir", default="build/signoff/brookite/ir", help="the sign-off run's ir folder")
    parser.add_argument("--config", default="signoff/brookite.toml")
    parser.add_argument("--layout", help="DEF of the layout; default the sign-off run's layout/final.def")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the pad and bond pad cells")
    parser.add_argument("--full-load", help="power report of the full-load window on the same layout")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--out", default="build/measure/ir_map.png")
    arguments = parser.parse_args()

    try:
        ir_dir = Path(arguments.ir)
        signoff_dir = ir_dir.parent
        layout_def = Path(arguments.layout or signoff_dir / "layout" / "final.def")
        power = read_power_settings(arguments.config)
        logs = {net: read_ir_log(ir_dir / f"{net}.log") for net in arguments.nets}
        supply = max(log["supply"] for log in logs.values())
        if supply <= 0:
            raise CannotRun(f"no net among {arguments.nets} has a supply above 0 V")
        watts = {log["watts"] for log in logs.values()}
        if len(watts) != 1:
            raise CannotRun(f"the nets' analyses give different power: {sorted(watts)} W")
        factor, notes = scale_factor(power, 1e3 * watts.pop(), arguments, signoff_dir)
        for path in [layout_def, *arguments.lef]:
            if not Path(path).is_file():
                raise CannotRun(f"missing file {path}")
        macros = pinout.read_macros(arguments.lef)
        layout = pinout.read_def(layout_def, macros)
        rows = pinout.find_pads(layout, macros, pinout.PAD_COUNT)
        die = layout["die"]

        panels = []
        sources = {}
        for net in arguments.nets:
            # DROP PER NODE
            nodes = read_nodes(ir_dir / f"{net}.voltage.csv")
            reference = logs[net]["supply"]
            drops = numpy.array([(x, y, abs(voltage - reference)) for x, y, voltage, _ in nodes])
            worst_index = int(numpy.argmax(drops[:, 2]))
            worst = drops[worst_index]
            # The nodes' voltages are rounded to 1 uV and the log's figures to three digits.
            if abs(worst[2] - logs[net]["worst"]) > 0.005 * logs[net]["worst"] + 2e-6:
                raise CannotRun(f"{net}.voltage.csv gives a worst drop of {worst[2]:.6f} V, {net}.log {logs[net]['worst']} V")

            # PADS AND FEEDS
            pads = [row for row in rows if row["port"] == net]
            if not pads:
                raise CannotRun(f"no pad of {net} in {layout_def}")
            feeds, feed_source = feed_points(power, net, pads, arguments.config, ir_dir, layout["units"])
            worst_mv = 1e3 * factor * worst[2]
            print(f"ir_map: {net} {len(nodes)} nodes from {ir_dir / (net + '.voltage.csv')}, worst {1e3 * worst[2]:.3f} mV"
                  f" at sign-off power, {worst_mv:.3f} mV ({100 * worst_mv / (1e3 * supply):.3f}% of {supply:g} V) scaled,"
                  f" at ({worst[0]:.1f}, {worst[1]:.1f}) um, {nodes[worst_index][3]}")
            print(f"ir_map: {net} pads {', '.join(row['side'] for row in pads)}, {len(feeds)} feed points from {feed_source}")
            sources.setdefault(feed_source, []).append(net)
            panels.append({
                "title": f"{net}, worst {worst_mv:.2f} mV, {100 * worst_mv / (1e3 * supply):.3f}% of {supply:g} V",
                "grid": raster(drops * [1, 1, 1e3 * factor], die),
                "pads": pads, "feeds": feeds, "worst": (worst[0], worst[1], worst_mv),
            })

        for line in notes:
            print(f"ir_map: {line}")
        scale_mv = max(panel["worst"][2] for panel in panels)
        if scale_mv <= 0:
            raise CannotRun(f"no drop on {', '.join(arguments.nets)}")
        captions = [
            f"Static drop at {SPEC_FACTOR:g} times full-load power, from sign-off's IR analysis (node voltage of each"
            f" instance pin in {ir_dir}/NET.voltage.csv).",
            *[line[0].upper() + line[1:] + "." for line in notes],
            "Feed points of " + " and of ".join(f"{' and '.join(nets)} from {source}" for source, nets in sources.items())
            + f", pads from {layout_def}. The pads' own current is left out.",
        ]
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).unlink(missing_ok=True)
        render(panels, die, scale_mv, captions, arguments.out)
        if not Path(arguments.out).is_file():
            raise CannotRun(f"no picture written to {arguments.out}")
    except (CannotRun, pinout.CannotRun, OSError, RuntimeError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"ir_map: FAIL {error}")
        sys.exit(1)
    print(f"ir_map: wrote {arguments.out}")


if __name__ == "__main__":
    main()
