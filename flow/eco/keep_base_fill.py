import sys
import time

import pya

# SETTINGS

TOP = globals().get("top", "brookite")
SOURCE = globals().get("input")
START = globals().get("start")
TARGET = globals().get("output")

# Fill of the base layers (Activ and GatPoly), which a metal-only revision must keep as the start
# made it. The fill step keeps it clear of every instance, vias included, so new routing moves it.
BASE_FILL_LAYERS = [(1, 22), (5, 22)]


def fail(message):
    print(f"keep_base_fill: FAIL {message}")
    sys.exit(1)


def main():
    if not SOURCE or not START or not TARGET:
        fail("give -rd input=GDS -rd start=GDS -rd output=GDS")
    started = time.time()
    layout = pya.Layout()
    layout.read(SOURCE)
    start = pya.Layout()
    start.read(START)
    top = layout.cell(TOP)
    start_top = start.cell(TOP)
    if top is None or start_top is None:
        fail(f"no cell {TOP} in {SOURCE if top is None else START}")
    if abs(layout.dbu - start.dbu) > 1e-12:
        fail(f"database units differ: {layout.dbu} and {start.dbu}")
    if top.bbox() != start_top.bbox():
        fail(f"the die differs: {top.bbox()} and {start_top.bbox()}")

    # BASE LAYER FILL FROM THE START
    for layer, datatype in BASE_FILL_LAYERS:
        index = layout.layer(layer, datatype)
        start_index = start.find_layer(layer, datatype)
        if start_index is None or start_top.shapes(start_index).is_empty():
            fail(f"the start has no fill on {layer}/{datatype}")
        removed = top.shapes(index).size()
        top.shapes(index).clear()
        top.shapes(index).insert(start_top.shapes(start_index))
        print(f"keep_base_fill: {layer}/{datatype} {removed} boxes of the fill step replaced by "
              f"{top.shapes(index).size()} of the start")

    options = pya.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(TARGET, options)
    print(f"keep_base_fill: wrote {TARGET} in {time.time() - started:.0f} s")


main()
