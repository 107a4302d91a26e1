import argparse
import sys
import time

import klayout.db as db

NAMES = {
    1: "Activ", 5: "GatPoly", 6: "Cont", 7: "nSD", 8: "Metal1", 9: "Passiv", 10: "Metal2",
    14: "pSD", 16: "DigiBnd", 19: "Via1", 25: "SRAM", 28: "SalBlock", 29: "Via2", 30: "Metal3",
    31: "NWell", 32: "nBuLay", 39: "EdgeSeal", 40: "Substrate", 41: "dfpad", 44: "ThickGateOx",
    49: "Via3", 50: "Metal4", 63: "TEXT", 66: "Via4", 67: "Metal5", 99: "Recog", 111: "EXTBlock",
    125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2", 189: "prBoundary",
}
DATATYPES = {0: "drawing", 2: "pin", 4: "boundary", 22: "filler", 23: "nofill", 25: "text", 29: "noqrc"}

# Metal1 to Metal5 and their vias carry the revision. Every other layer is frozen: the base
# layers below Metal1, the power grid's top layers, and marker, seal and pad layers.
WIRING = {8, 19, 10, 29, 30, 49, 50, 66, 67}
TOP = {125, 126, 133, 134}
BASE = {1, 5, 6, 7, 14, 28, 31, 32, 40, 44}


def layer_class(number):
    if number in WIRING:
        return "wiring"
    if number in TOP:
        return "top"
    if number in BASE:
        return "base"
    return "other"


def load(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"mask_diff: FAIL no cell {top_name} in {path}")
    return layout, top


def xor_layer(release, revision, key, tile_um, threads):
    (layout_a, top_a), (layout_b, top_b) = release, revision
    processor = db.TilingProcessor()
    processor.dbu = layout_a.dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    processor.input("a", layout_a, top_a.cell_index(), layout_a.layer(*key))
    processor.input("b", layout_b, top_b.cell_index(), layout_b.layer(*key))
    difference = db.Region()
    processor.output("o", difference)
    processor.queue("_output(o, a ^ b)")
    processor.execute(f"xor {key[0]}/{key[1]}")
    difference.merge()
    return difference


def main():
    parser = argparse.ArgumentParser(description="XOR two GDS files layer by layer")
    parser.add_argument("release")
    parser.add_argument("revision")
    parser.add_argument("--top", default="brookite")
    parser.add_argument("--tile-um", type=float, default=400.0)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    started = time.time()
    release = load(args.release, args.top)
    revision = load(args.revision, args.top)
    if abs(release[0].dbu - revision[0].dbu) > 1e-9:
        sys.exit(f"mask_diff: FAIL database units differ ({release[0].dbu}, {revision[0].dbu})")
    dbu = release[0].dbu

    keys = set()
    for layout, _ in (release, revision):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    print(f"{'layer':<8} {'name':<22} {'class':<7} {'xor um2':>12} {'shapes':>8}  changed")
    frozen_changes = []
    wiring_changes = []
    for key in sorted(keys):
        difference = xor_layer(release, revision, key, args.tile_um, args.threads)
        area = difference.area() * dbu * dbu
        shapes = difference.count()
        changed = shapes > 0
        kind = layer_class(key[0])
        name = f"{NAMES.get(key[0], '?')}.{DATATYPES.get(key[1], key[1])}"
        print(f"{key[0]:>3}/{key[1]:<4} {name:<22} {kind:<7} {area:12.3f} {shapes:8d}  "
              f"{'yes' if changed else 'no'}", flush=True)
        if changed:
            (wiring_changes if kind == "wiring" else frozen_changes).append(name)

    elapsed = time.time() - started
    print(f"mask_diff: {len(keys)} layers compared in {elapsed:.0f} s, "
          f"{len(wiring_changes)} wiring layers changed")
    if frozen_changes:
        print(f"mask_diff: FAIL frozen layers changed: {', '.join(frozen_changes)}")
        sys.exit(1)
    print("mask_diff: PASS no base or top layer changed")


if __name__ == "__main__":
    main()
