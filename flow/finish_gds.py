import sys
import time

import pya

# SETTINGS

TOP = globals().get("top", "brookite")
SOURCE = globals().get("input")
TARGET = globals().get("output")
# A first run adds the seal ring. The fill is then found in horizontal bands by separate runs
# (band=K of bands=N) on that GDS, each writing its shapes alone, and a last run adds those parts.
BAND = globals().get("band")
BANDS = int(globals().get("bands", "1"))
PARTS = globals().get("parts", "").split()
TILE_UM = 200.0

# Seal ring PCell of the kit and the width of its outer box
SEAL_LIBRARY = "SG13_dev"
SEAL_CELL = "sealring"
SEAL_EDGE_BOX_UM = 25.0
# Every fill shape keeps this far inside the seal ring (Seal.b asks 4.9 um for Activ)
SEAL_CLEARANCE_UM = 6.0

ACTIV = 1
GATPOLY = 5
CONT = 6
NSD = 7
PSD = 14
SAL_BLOCK = 28
NWELL = 31
NBURIED = 32
EDGE_SEAL = 39
TRANS = 26
NO_METAL_FILL = 160
FILL_DATATYPE = 22
NO_FILL_DATATYPE = 23

# Standard cell rows, for the Metal1 fill between the rails
ROW_HEIGHT_UM = 3.78
RAIL_HALF_UM = 0.22

# Fill patterns: layer, box width and height, pitch in x and y, grid offset in y, clearance to
# the layer's own shapes and to the other layers named, whether cells keep it out, whether
# macros keep it out, and whether a box is cut to the free area or dropped where it does not fit.
#   Activ and GatPoly stay outside every cell, 1.5 um from its outline, which covers AFil.c,
#   AFil.d, GFil.d and GFil.e. They share one 5 um grid in alternate strips 0.4 um apart, so no
#   GatPoly fill crosses Activ fill.
#   Metal1 runs one box per row between the rails, 0.87 um from each rail.
#   Metal2 to Metal5 squares are cut to the free area and kept where at least 1 um wide, because
#   whole squares seldom fit between the routes over the logic. Metal4 and Metal5 take smaller
#   squares, since they already hold a third of their area.
#   Metal5 also fills over the macros, which end at Metal4, so that their 800 um windows reach 25%.
FILLS = [
    dict(name="Activ", layer=ACTIV, width=4.5, height=2.6, pitch_x=5.0, pitch_y=5.0, offset_y=0.0,
         clearance=1.5, outside_cells=True, over_macros=False, cut=False, also=[GATPOLY, CONT, NWELL, NBURIED, TRANS]),
    dict(name="GatPoly", layer=GATPOLY, width=4.1, height=1.6, pitch_x=5.0, pitch_y=5.0, offset_y=3.0,
         clearance=1.5, outside_cells=True, over_macros=False, cut=False,
         also=[ACTIV, CONT, NSD, PSD, SAL_BLOCK, NWELL, NBURIED, TRANS]),
    dict(name="Metal1", layer=8, width=4.0, height=1.6, pitch_x=5.0, pitch_y=ROW_HEIGHT_UM,
         offset_y=RAIL_HALF_UM + 0.87, clearance=0.6, outside_cells=False, over_macros=False, cut=False, also=[TRANS]),
    dict(name="Metal2", layer=10, width=3.0, height=3.0, pitch_x=4.0, pitch_y=4.0, offset_y=0.0,
         clearance=0.6, outside_cells=False, over_macros=False, cut=True, also=[TRANS]),
    dict(name="Metal3", layer=30, width=3.0, height=3.0, pitch_x=4.0, pitch_y=4.0, offset_y=0.0,
         clearance=0.6, outside_cells=False, over_macros=False, cut=True, also=[TRANS]),
    dict(name="Metal4", layer=50, width=2.5, height=2.5, pitch_x=4.0, pitch_y=4.0, offset_y=0.0,
         clearance=0.6, outside_cells=False, over_macros=False, cut=True, also=[TRANS]),
    dict(name="Metal5", layer=67, width=2.5, height=2.5, pitch_x=4.0, pitch_y=4.0, offset_y=0.0,
         clearance=0.6, outside_cells=False, over_macros=True, cut=True, also=[TRANS]),
]
# Cut metal fill shapes, as M2Fil.a1 and M2Fil.b ask
MINIMUM_FILL_WIDTH_UM = 1.0
MINIMUM_FILL_SPACE_UM = 0.42

# Metal fill stays off the pads, bond pads and SRAM macros, whose own metal is final.
PAD_MASTERS = ("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad_")
MACRO_MASTERS = ("RM_IHPSG13_",)
METAL_KEEPOUT_UM = 2.0


def fail(message):
    print(f"finish_gds: FAIL {message}")
    sys.exit(1)


def layer_indexes(layout, number):
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype != FILL_DATATYPE:
            found.append(index)
    return found


def collect(layout, cell, numbers, box):
    region = pya.Region()
    for number in numbers:
        for index in layer_indexes(layout, number):
            region.insert(cell.begin_shapes_rec_touching(index, box))
    region.merge()
    return region


def grid_boxes(tile, fill, origin_y, dbu):
    width = int(round(fill["width"] / dbu))
    height = int(round(fill["height"] / dbu))
    pitch_x = int(round(fill["pitch_x"] / dbu))
    pitch_y = int(round(fill["pitch_y"] / dbu))
    offset_y = origin_y + int(round(fill["offset_y"] / dbu))
    boxes = pya.Region()
    first_x = -(-tile.left // pitch_x) * pitch_x
    first_y = offset_y + -(-(tile.bottom - offset_y) // pitch_y) * pitch_y
    for x in range(first_x, tile.right, pitch_x):
        for y in range(first_y, tile.top, pitch_y):
            boxes.insert(pya.Box(x, y, x + width, y + height))
    return boxes


def add_seal_ring(layout, top, die):
    # The ring is drawn by the kit's PCell and its shapes are copied flat into the top cell, so
    # that the GDS holds no cell that the layout database lacks.
    dbu = layout.dbu
    library = pya.Library.library_by_name(SEAL_LIBRARY)
    if library is None:
        fail(f"no PCell library {SEAL_LIBRARY}; run under the kit's KLayout set-up")
    declaration = library.layout().pcell_declaration(SEAL_CELL)
    width = die.width() * dbu - 2 * SEAL_EDGE_BOX_UM
    height = die.height() * dbu - 2 * SEAL_EDGE_BOX_UM
    variant = layout.add_pcell_variant(library, declaration.id(), {"w": f"{height}u", "l": f"{width}u"})
    top.copy_shapes(layout.cell(variant))
    layout.delete_cell(variant)


def fill_area(layout, top):
    seal_drawing = pya.Region()
    for index in layer_indexes(layout, EDGE_SEAL):
        if layout.get_info(index).datatype == 0:
            seal_drawing.insert(top.begin_shapes_rec(index))
    inside = seal_drawing.merged().holes()
    if inside.is_empty():
        fail("no seal ring encloses the die")
    return inside.sized(-int(round(SEAL_CLEARANCE_UM / layout.dbu)))


def row_origin(layout, top):
    # Rows lie on a pitch of one cell height from the core's bottom, and a cell's origin sits on
    # a row edge whether or not it is flipped.
    row_pitch = int(round(ROW_HEIGHT_UM / layout.dbu))
    for instance in top.each_inst():
        if instance.cell.name.startswith("sg13g2_fill_"):
            return instance.trans.disp.y % row_pitch
    fail("no filler cell marks the rows")


def fill_band(layout, top, die, inside, band):
    dbu = layout.dbu
    origin_y = row_origin(layout, top)
    tile_size = int(round(TILE_UM / dbu))
    halo_reach = int(round(max(fill["clearance"] + max(fill["width"], fill["height"]) for fill in FILLS) / dbu))
    minimum_width = int(round(MINIMUM_FILL_WIDTH_UM / dbu))
    minimum_space = int(round(MINIMUM_FILL_SPACE_UM / dbu))
    half_width = minimum_width // 2
    counts = {fill["name"]: 0 for fill in FILLS}
    targets = {fill["name"]: layout.layer(fill["layer"], FILL_DATATYPE) for fill in FILLS}
    no_fill = {fill["name"]: [index for index in layer_indexes(layout, fill["layer"])
                              if layout.get_info(index).datatype == NO_FILL_DATATYPE] for fill in FILLS}
    shapes = []
    bottoms = list(range(die.bottom, die.top, tile_size))
    for tile_bottom in bottoms[band::BANDS]:
        for tile_left in range(die.left, die.right, tile_size):
            tile = pya.Box(tile_left, tile_bottom, min(tile_left + tile_size, die.right),
                           min(tile_bottom + tile_size, die.top))
            if (pya.Region(tile) & inside).is_empty():
                continue

            # Cells and macros near the tile, by their outlines
            outline = tile.enlarged(halo_reach, halo_reach)
            cells = pya.Region()
            pads = pya.Region()
            macros = pya.Region()
            for instance in top.each_overlapping_inst(outline):
                cells.insert(instance.bbox())
                if instance.cell.name.startswith(PAD_MASTERS):
                    pads.insert(instance.bbox())
                if instance.cell.name.startswith(MACRO_MASTERS):
                    macros.insert(instance.bbox())
            keepout = int(round(METAL_KEEPOUT_UM / dbu))
            pads = pads.sized(keepout)
            macros = macros.sized(keepout)

            for fill in FILLS:
                reach = int(round((fill["clearance"] + max(fill["width"], fill["height"])) / dbu))
                halo = tile.enlarged(reach, reach)
                clearance = int(round(fill["clearance"] / dbu))
                free = pya.Region(halo) & inside
                if fill["outside_cells"]:
                    free -= cells.sized(clearance)
                else:
                    free -= pads
                    if not fill["over_macros"]:
                        free -= macros
                    free -= collect(layout, top, [NO_METAL_FILL], halo)
                if free.is_empty():
                    continue
                blocked = collect(layout, top, [fill["layer"]] + fill["also"], halo).sized(clearance)
                for index in no_fill[fill["name"]]:
                    blocked.insert(top.begin_shapes_rec_touching(index, halo))
                free -= blocked
                boxes = grid_boxes(tile, fill, origin_y, dbu)
                if fill["cut"]:
                    # Opening by half the minimum width drops the slivers, and the AND keeps every
                    # piece within its own square. The opening can still leave a diagonal neck or
                    # two pieces closer than the fill spacing, and those pieces are dropped.
                    pieces = boxes & free
                    chosen = pieces.sized(-half_width).sized(half_width) & pieces
                    faults = chosen.width_check(minimum_width).polygons(1)
                    faults += chosen.space_check(minimum_space).polygons(1)
                    chosen = chosen.not_interacting(faults)
                else:
                    chosen = boxes.inside(free)
                shapes.append((targets[fill["name"]], chosen))
                counts[fill["name"]] += chosen.count()
    return shapes, counts


def main():
    if not SOURCE or not TARGET:
        fail("give -rd input=GDS -rd output=GDS")
    started = time.time()

    # LOAD
    layout = pya.Layout()
    layout.read(SOURCE)
    top = layout.cell(TOP)
    if top is None:
        fail(f"no cell {TOP} in {SOURCE}")
    die = top.bbox()
    if die.left != 0 or die.bottom != 0:
        fail(f"the die of {TOP} does not start at the origin: {die}")

    options = pya.SaveLayoutOptions()
    options.write_context_info = False

    # ONE BAND OF FILL
    if BAND is not None:
        shapes, counts = fill_band(layout, top, die, fill_area(layout, top), int(BAND))
        part = pya.Layout()
        part.dbu = layout.dbu
        part_top = part.create_cell(TOP)
        for index, region in shapes:
            info = layout.get_info(index)
            part_top.shapes(part.layer(info.layer, info.datatype)).insert(region)
        part.write(TARGET, options)
        summary = ", ".join(f"{name} {count}" for name, count in counts.items())
        print(f"finish_gds: band {BAND} of {BANDS}: {summary} boxes in {time.time() - started:.0f} s")
        return

    # FILL PARTS
    if PARTS:
        for part in PARTS:
            layout.read(part)
        if len(layout.top_cells()) != 1:
            fail(f"the parts add cells beside {TOP}")
        for fill in FILLS:
            index = layout.find_layer(fill["layer"], FILL_DATATYPE)
            count = 0 if index is None else top.shapes(index).size()
            print(f"finish_gds: {fill['name']} fill {count} boxes")
        layout.write(TARGET, options)
        print(f"finish_gds: wrote {TARGET} in {time.time() - started:.0f} s")
        return

    # SEAL RING
    add_seal_ring(layout, top, die)
    area = fill_area(layout, top).area() * layout.dbu * layout.dbu / 1e6
    print(f"finish_gds: die {die.width() * layout.dbu:.2f} um square, seal ring placed, {area:.3f} mm2 inside it")
    layout.write(TARGET, options)
    print(f"finish_gds: wrote {TARGET} in {time.time() - started:.0f} s")

main()
