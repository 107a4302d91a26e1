#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def fail(message):
    print(f"tm2_spacing: FAIL {message}")
    sys.exit(1)


def parallel_run(first, second):
    if first.dy() == 0 and second.dy() == 0:
        low, high = sorted([first.p1.x, first.p2.x]), sorted([second.p1.x, second.p2.x])
    elif first.dx() == 0 and second.dx() == 0:
        low, high = sorted([first.p1.y, first.p2.y]), sorted([second.p1.y, second.p2.y])
    else:
        return min(first.length(), second.length())
    return min(low[1], high[1]) - max(low[0], high[0])


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing between wide lines on a long parallel run")
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, when the GDS holds more than one")
    arguments = parser.parse_args()

    # LOAD
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"cannot read {arguments.gds}: {error}")
    if arguments.top:
        top = layout.cell(arguments.top)
        if top is None:
            fail(f"no cell {arguments.top} in {arguments.gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{arguments.gds} has {len(tops)} top cells; name one with --top")
        top = tops[0]
    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        fail(f"{arguments.gds} has no TopMetal2 layer {TOPMETAL2[0]}/{TOPMETAL2[1]}")
    dbu = layout.dbu

    # WIDE LINES
    metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()
    if metal.is_empty():
        fail(f"cell {top.name} holds no TopMetal2 shape")
    # An opening by half the width keeps only the parts of lines wider than it. A line of exactly 5 um vanishes.
    half = int(round(WIDE_UM / 2 / dbu))
    wide = metal.sized(-half).sized(half)

    # SPACING ON LONG RUNS
    space = int(round(SPACE_UM / dbu))
    # The run must exceed 50 um, and the check takes projections of at least its limit.
    run = int(round(RUN_UM / dbu)) + 1
    # Shielding stays off, because each wide part also lies in the first input and would hide its neighbours.
    pairs = metal.separation_check(wide, space, False, db.Metrics.Projection, None, run, None, False)

    # REPORT
    seen = set()
    found = []
    for pair in pairs.each():
        ends = sorted(tuple(sorted([(edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)])) for edge in (pair.first, pair.second))
        key = tuple(ends)
        first, second = pair.first, pair.second
        if key in seen:
            continue
        seen.add(key)
        box = pair.bbox()
        found.append((box, pair.distance() * dbu, parallel_run(first, second) * dbu))
    found.sort(key=lambda entry: (entry[0].left, entry[0].bottom))
    for box, distance, length in found:
        print(f"tm2_spacing: violation space {distance:.3f} um < {SPACE_UM:g} um over a run of {length:.1f} um"
              f" at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")
    print(f"tm2_spacing: {metal.count()} TopMetal2 shapes, {wide.count()} parts wider than {WIDE_UM:g} um,"
          f" {len(found)} violations")
    if found:
        print(f"tm2_spacing: FAIL {len(found)} places closer than {SPACE_UM:g} um beside a line wider than"
              f" {WIDE_UM:g} um on a run over {RUN_UM:g} um")
        sys.exit(1)
    print("tm2_spacing: PASS")


if __name__ == "__main__":
    main()
