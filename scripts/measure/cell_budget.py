#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import statistics
import sys
from pathlib import Path

STAGES = ["synthesis", "floorplan", "placement", "clock tree", "global route", "detailed route",
          "routed repair", "finish"]

# Origin by name, then by cell, then by the stage that first holds the instance
ORIGINS = [
    ("spare cells", lambda name, master: name.startswith("spare_")),
    ("pad ring", lambda name, master: fnmatch.fnmatch(master, "sg13g2_IOPad*")
        or master in ("bondpad_70x70", "sg13g2_Corner") or fnmatch.fnmatch(master, "sg13g2_Filler[0-9]*")),
    ("SRAM macros", lambda name, master: master.startswith("RM_IHPSG13_")),
    ("fill", lambda name, master: fnmatch.fnmatch(master, "sg13g2_fill_*") or fnmatch.fnmatch(master, "sg13g2_decap_*")),
    ("antenna diodes", lambda name, master: fnmatch.fnmatch(master, "sg13g2_antenna*")),
    ("ties", lambda name, master: fnmatch.fnmatch(master, "sg13g2_tie*")),
    ("hold repair", lambda name, master: name.startswith("hold")),
    ("clock tree", lambda name, master: name.startswith(("clkbuf", "clkload", "clock_root", "sram_clock"))),
    ("setup repair", lambda name, master: name.startswith(("rebuffer", "remap", "split", "clone", "gate_clone"))),
    ("electrical repair", lambda name, master: name.startswith(("load_slew", "max_cap", "max_length", "fanout", "wire"))),
]
SYNTHESIZED = "synthesized logic"

CLASSES = ["sram_data", "sram_address", "sram_mask", "sram_control", "sram_bist", "scan_shift",
           "port", "free_register", "register"]
CLASS_NAMES = {
    "sram_data": "SRAM data inputs", "sram_address": "SRAM address inputs", "sram_mask": "SRAM mask inputs",
    "sram_control": "SRAM control inputs", "sram_bist": "SRAM BIST ports", "scan_shift": "scan shift (SCD)",
    "port": "from or to ports", "free_register": "from free-root registers",
    "register": "other register to register",
}
MODES = ["func", "shift", "bist"]
HOLD_COLUMNS = ["chain", "class", "cells", "sinks", "endpoint", "startpoint", "slack", "skew", "data", "mode", "corner"]


class BudgetError(Exception):
    pass


def read_listing(path):
    if not path.is_file():
        raise BudgetError(f"missing listing {path}")
    cells = {}
    with path.open() as handle:
        header = handle.readline().rstrip("\n")
        if header != "name\tmaster":
            raise BudgetError(f"{path}: header is {header!r}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[0] or not fields[1]:
                raise BudgetError(f"{path}:{number}: cannot parse {line.strip()!r}")
            cells[fields[0]] = fields[1]
    if not cells:
        raise BudgetError(f"{path} lists no instance")
    return cells


def read_hold(path):
    if not path.is_file():
        raise BudgetError(f"missing hold report {path}")
    rows = []
    with path.open() as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != HOLD_COLUMNS:
            raise BudgetError(f"{path}: header is {header!r}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(HOLD_COLUMNS):
                raise BudgetError(f"{path}:{number}: {len(fields)} fields")
            row = dict(zip(HOLD_COLUMNS, fields))
            if row["class"] not in CLASSES:
                raise BudgetError(f"{path}:{number}: unknown class {row['class']!r}")
            try:
                row["cells"] = int(row["cells"])
                for key in ("slack", "skew", "data"):
                    row[key] = None if row[key] == "none" else float(row[key])
            except ValueError as error:
                raise BudgetError(f"{path}:{number}: {error}") from None
            rows.append(row)
    return rows


def origin_of(name, master, synthesized):
    for origin, test in ORIGINS:
        if test(name, master):
            return origin
    if name in synthesized:
        return SYNTHESIZED
    raise BudgetError(f"no origin for {name} ({master})")


def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(headings), rule] + [line(row) for row in rows] + [rule])


def budget(listings, hold_reports):
    stages = [read_listing(path) for path in listings]
    final = stages[-1]
    synthesized = stages[0]
    counts = {}
    first_stage = {}
    for name, master in final.items():
        origin = origin_of(name, master, synthesized)
        stage = next(index for index, cells in enumerate(stages) if name in cells)
        first_stage[name] = stage
        counts.setdefault(origin, [0] * len(stages))[stage] += 1
    total = sum(sum(row) for row in counts.values())
    if total != len(final):
        raise BudgetError(f"origins add up to {total}, the layout holds {len(final)}")

    order = [SYNTHESIZED] + [origin for origin, _ in ORIGINS]
    used = [index for index in range(len(stages)) if any(counts.get(origin, [0] * len(stages))[index] for origin in order)]
    rows = []
    for origin in order:
        row = counts.get(origin, [0] * len(stages))
        rows.append([origin] + [f"{row[index]:,}" for index in used] + [f"{sum(row):,}"])
    rows.append(["total"] + [f"{sum(counts.get(origin, [0] * len(stages))[index] for origin in order):,}" for index in used] + [f"{total:,}"])
    origin_table = table(["Origin"] + [STAGES[index] for index in used] + ["Total"], rows)

    standard = total - sum(sum(counts.get(origin, [0])) for origin in ("pad ring", "SRAM macros", "fill"))
    scan_flops = sum(1 for name, master in final.items()
                     if fnmatch.fnmatch(master, "sg13g2_sdf*") and name in synthesized)
    hold_total = sum(counts.get("hold repair", [0]))
    spare_total = sum(counts.get("spare cells", [0]))

    # HOLD CELLS BY CLASS
    chains = {}
    for path in hold_reports:
        for row in read_hold(path):
            chains.setdefault(row["chain"], []).append(row)
    if hold_total and not chains:
        raise BudgetError("hold cells in the layout, but no hold path report")
    scenes = sorted({(row["mode"], row["corner"]) for rows in chains.values() for row in rows})
    if chains:
        modes = {mode for mode, _ in scenes}
        corners = {corner for _, corner in scenes}
        if modes != set(MODES) or len(scenes) != len(modes) * len(corners) \
                or not any(corner.startswith("slow") for corner in corners) \
                or not any(corner.startswith("fast") for corner in corners):
            raise BudgetError(f"hold reports cover {', '.join(f'{m}/{c}' for m, c in scenes)}, "
                              f"not every mode at the slow and fast corners")
    for chain, rows in chains.items():
        if len(rows) != len(scenes):
            raise BudgetError(f"chain {chain} is in {len(rows)} of {len(scenes)} reports")
        if len({row["cells"] for row in rows}) != 1:
            raise BudgetError(f"chain {chain} changes length between reports")
    chained = sum(rows[0]["cells"] for rows in chains.values())
    if chained != hold_total:
        raise BudgetError(f"hold chains hold {chained} cells, the layout {hold_total}")

    by_class = {name: {"chains": 0, "cells": 0, "stage": [0] * len(stages), "scenes": {}, "slack": None,
                       "skew": [], "data": [], "unchecked": 0} for name in CLASSES}
    hold_names = [name for name in final if origin_of(name, final[name], synthesized) == "hold repair"]
    for chain, rows in chains.items():
        # A chain's class is the one most reports give, since case analysis can hide its sinks.
        classes = [row["class"] for row in rows if row["slack"] is not None] or [rows[0]["class"]]
        name = max(CLASSES, key=lambda candidate: (classes.count(candidate), -CLASSES.index(candidate)))
        entry = by_class[name]
        entry["chains"] += 1
        entry["cells"] += rows[0]["cells"]
        checked = [row for row in rows if row["slack"] is not None]
        if not checked:
            entry["unchecked"] += 1
            continue
        worst = min(checked, key=lambda row: row["slack"])
        scene = f"{worst['mode']}/{worst['corner'].split('_')[0]}"
        entry["scenes"][scene] = entry["scenes"].get(scene, 0) + 1
        entry["slack"] = worst["slack"] if entry["slack"] is None else min(entry["slack"], worst["slack"])
        entry["skew"].append(worst["skew"])
        entry["data"].append(worst["data"])
    stage_of_chain_cells = {}
    for name in hold_names:
        stage_of_chain_cells[first_stage[name]] = stage_of_chain_cells.get(first_stage[name], 0) + 1

    hold_rows = []
    for name in CLASSES:
        entry = by_class[name]
        if not entry["chains"]:
            continue
        scenes_text = ", ".join(f"{scene} {count}" for scene, count in
                                sorted(entry["scenes"].items(), key=lambda item: -item[1])[:2]) or "none"
        hold_rows.append([
            CLASS_NAMES[name], f"{entry['cells']:,}", f"{entry['chains']:,}", scenes_text,
            "-" if entry["slack"] is None else f"{entry['slack']:+.3f}",
            "-" if not entry["skew"] else f"{statistics.median(entry['skew']):+.3f}",
            "-" if not entry["data"] else f"{statistics.median(entry['data']):.3f}",
            f"{entry['unchecked']:,}"])
    class_total = sum(by_class[name]["cells"] for name in CLASSES)
    if class_total != hold_total:
        raise BudgetError(f"classes add up to {class_total} hold cells, the layout holds {hold_total}")
    hold_rows.append(["total", f"{class_total:,}", f"{len(chains):,}", "", "", "", "", ""])
    hold_table = table(["Class", "Cells", "Chains", "Binding mode/corner (chains)", "Worst slack",
                        "Median skew", "Median data", "No check"], hold_rows)
    stage_text = ", ".join(f"{STAGES[index]} {count:,}" for index, count in sorted(stage_of_chain_cells.items()))

    summary = [
        f"cell_budget: {total:,} instances, {standard:,} standard cells without fill, "
        f"{counts.get(SYNTHESIZED) and sum(counts[SYNTHESIZED]):,} synthesized ({scan_flops:,} swapped to scan flops)",
        f"cell_budget: {hold_total:,} hold cells ({stage_text}), {spare_total:,} spare cells",
    ]
    return origin_table, hold_table, summary


def main():
    parser = argparse.ArgumentParser(description="Placed cells by origin and hold cells by path class")
    parser.add_argument("--listings", nargs="+", type=Path, required=True,
                        help="instance listings, synthesis first and the final layout last")
    parser.add_argument("--hold", nargs="*", type=Path, default=[], help="hold path reports, one a mode and corner")
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()
    if len(arguments.listings) != len(STAGES):
        print(f"cell_budget: FAIL {len(arguments.listings)} listings for {len(STAGES)} stages")
        return 1
    try:
        origin_table, hold_table, summary = budget(arguments.listings, arguments.hold)
    except BudgetError as error:
        print(f"cell_budget: FAIL {error}")
        return 1
    arguments.output.write_text("Cells by origin\n\n" + origin_table + "\n\nHold cells by path class\n\n" + hold_table + "\n")
    for line in summary:
        print(line)
    print(f"cell_budget: tables in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
