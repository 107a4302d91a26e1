#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

PIXELS = 240
RAMP = [(0.0, (40, 60, 200)), (0.25, (0, 170, 220)), (0.5, (40, 190, 60)), (0.75, (240, 210, 0)), (1.0, (220, 30, 30))]
EMPTY = (225, 225, 225)


class CannotRun(Exception):
    pass


def colour(fraction):
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(a + (b - a) * share for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


def read_nodes(path):
    nodes = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        wanted = {"X location", "Y location", "Voltage"}
        if not reader.fieldnames or not wanted <= set(reader.fieldnames):
            raise CannotRun(f"{path} lacks the columns {', '.join(sorted(wanted))}")
        for row in reader:
            try:
                nodes.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except ValueError:
                raise CannotRun(f"{path} has an unreadable row: {row}")
    if not nodes:
        raise CannotRun(f"{path} holds no node")
    return nodes


def add_text(cell, layer, text, x, y, size):
    cell.shapes(layer).insert(db.DText(text, db.DTrans(x, y), size, -1))


def image(width, height, pixels, trans):
    red, green, blue = ([float(pixel[channel]) for pixel in pixels] for channel in range(3))
    picture = lay.Image(width, height, trans, red, green, blue)
    picture.min_value = 0.0
    picture.max_value = 255.0
    return picture


def render(net, nodes, supply, png):
    # DROP PER NODE
    ground = supply is None
    reference = 0.0 if ground else supply
    drops = [(x, y, abs(voltage - reference)) for x, y, voltage in nodes]
    worst = max(drops, key=lambda node: node[2])
    xs, ys = [node[0] for node in drops], [node[1] for node in drops]
    left, bottom, right, top = min(xs), min(ys), max(xs), max(ys)
    step = max(right - left, top - bottom) / PIXELS or 1.0
    columns, rows = int((right - left) / step) + 1, int((top - bottom) / step) + 1

    # WORST DROP PER PIXEL
    grid = [[None] * columns for _ in range(rows)]
    for x, y, drop in drops:
        row, column = int((y - bottom) / step), int((x - left) / step)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    # Nodes sit on the rows and straps, so empty pixels beside a node take the worst of their neighbours.
    for _ in range(2):
        filled = [line[:] for line in grid]
        for row in range(rows):
            for column in range(columns):
                if grid[row][column] is not None:
                    continue
                around = [grid[r][c] for r in range(max(row - 1, 0), min(row + 2, rows))
                          for c in range(max(column - 1, 0), min(column + 2, columns)) if grid[r][c] is not None]
                if around:
                    filled[row][column] = max(around)
        grid = filled
    scale = worst[2] or 1.0
    pixels = [EMPTY if value is None else colour(value / scale) for line in grid for value in line]

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "1")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("cell-box-text-font", "0")
    view.set_config("apply-text-trans", "true")
    index = view.create_layout(False)
    layout = view.cellview(index).layout()
    cell = layout.create_cell("ir_map")
    view.cellview(index).cell = cell
    labels = layout.layer(1, 0)
    view.insert_image(image(columns, rows, pixels, db.DCplxTrans(step, 0, False, left, bottom)))

    # SCALE BAR
    bar_steps = 64
    bar_step = (top - bottom) / bar_steps
    bar_columns = max(1, int(0.04 * (right - left) / bar_step))
    bar_left = right + 0.04 * (right - left)
    bar_width = bar_columns * bar_step
    bar = [colour(level / (bar_steps - 1)) for level in range(bar_steps) for _ in range(bar_columns)]
    view.insert_image(image(bar_columns, bar_steps, bar, db.DCplxTrans(bar_step, 0, False, bar_left, bottom)))
    text = 0.035 * max(top - bottom, 0.3 * (right - left))
    add_text(cell, labels, "0 mV", bar_left + bar_width * 1.3, bottom, text)
    add_text(cell, labels, f"{1e3 * worst[2]:.2f} mV", bar_left + bar_width * 1.3, top - text, text)
    share = "" if ground else f", {100 * worst[2] / supply:.2f}% of {supply:g} V"
    add_text(cell, labels, f"{net} static drop, worst {1e3 * worst[2]:.2f} mV{share} at ({worst[0]:.1f}, {worst[1]:.1f}) um",
             left, top + 1.5 * text, text)
    view.add_missing_layers()
    view.max_hier()
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current().dup()
        properties.frame_color = 0x000000
        properties.fill_color = 0x000000
        properties.dither_pattern = 1
        view.set_layer_properties(layers, properties)
        layers.next()
    view.zoom_box(db.DBox(left, bottom, bar_left + 6 * bar_width, top + 3.5 * text).enlarged(0.03 * (right - left)))
    view.save_image(str(png), 2000, int(2000 * (top - bottom + 4 * text) / (right - left + 8 * bar_width)))
    return worst, ground


def main():
    parser = argparse.ArgumentParser(description="Map of the static supply drop from the sign-off run's voltage files")
    parser.add_argument("--ir", default="build/signoff/brookite/ir", help="folder of NET.voltage.csv files")
    parser.add_argument("--out", default="build/measure/ir_map")
    parser.add_argument("--supply", type=float, help="supply in V; default the highest node voltage of a power net")
    arguments = parser.parse_args()

    try:
        files = sorted(Path(arguments.ir).glob("*.voltage.csv"))
        if not files:
            raise CannotRun(f"no voltage file in {arguments.ir}")
        Path(arguments.out).mkdir(parents=True, exist_ok=True)
        nets = {path.name[:-len(".voltage.csv")]: read_nodes(path) for path in files}
        highest = {net: max(node[2] for node in nodes) for net, nodes in nets.items()}
        supply = arguments.supply or max(highest.values())
        if supply <= 0:
            raise CannotRun("no power net among the voltage files")
        for net, nodes in nets.items():
            # A net whose nodes sit near 0 V is a ground, and its drop counts up from 0 V.
            is_power = highest[net] > supply / 2
            png = Path(arguments.out) / f"{net}.png"
            worst, _ = render(net, nodes, supply if is_power else None, png)
            print(f"ir_map: {net} {len(nodes)} nodes, worst drop {1e3 * worst[2]:.3f} mV"
                  f" ({100 * worst[2] / supply:.3f}% of {supply:g} V) at ({worst[0]:.1f}, {worst[1]:.1f}) um, map {png}")
            if not png.is_file():
                raise CannotRun(f"no picture written for {net}")
    except (CannotRun, OSError, RuntimeError) as error:
        print(f"ir_map: FAIL {error}")
        sys.exit(1)
    print("ir_map: PASS")


if __name__ == "__main__":
    main()
