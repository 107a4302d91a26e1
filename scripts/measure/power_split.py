import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

GROUPS = ("clock", "sequential", "combinational")

# Units in report order: (label, path patterns). The first match wins.
UNITS = (
    ("frame timer", (r"u_core\.u_frame_timer\.",)),
    ("receive streams", (r"u_core\.g_rx_stream\[",)),
    ("slot register", (r"u_core\.u_rx_slot\.",)),
    ("receive writer", (r"u_core\.u_rx_writer\.",)),
    ("data memory wrapper", (r"u_core\.u_data_memory\.",)),
    ("connection memory wrapper", (r"u_core\.u_connection_memory\.",)),
    ("transmit engine", (r"u_core\.u_tx_engine\.",)),
    ("FIFOs and shared pointer", (r"u_core\.g_tx_fifo\[", r"u_core\.u_fifo_pointer\.", r"u_core\.u_fifo_gate\.",
                                  r"u_core\.g_fifo_group\[")),
    ("serializers", (r"u_core\.g_tx_stream\[",)),
    ("SPI and register file", (r"u_core\.u_spi_slave\.", r"u_core\.u_spi_bridge\.", r"u_core\.u_registers\.")),
    ("BIST", (r"u_core\.u_mbist\.",)),
    ("c16i gate tree", (r"u_core\.u_c16i_root_gate\.", r"u_core\.g_c16i_group\[", r"u_core\.g_c16i_stream\[")),
    ("resets and scan", (r"u_core\.u_reset_", r"u_core\.g_scan_point\[", r"u_core\.g_scan_mux\[")),
    ("spare cells", (r"spare_",)),
    ("pads", (r"u_pad_", r"IO_")),
)
ROOTS = ("clk", "c16i", "sclk")


def fail(message):
    print(f"power_split: FAIL {message}")
    sys.exit(1)


def unit_of(name):
    for label, patterns in UNITS:
        if any(re.match(pattern, name) for pattern in patterns):
            return label
    return None


def read_cells(path):
    """Cells, pins and group totals of one cell file; any unread line fails."""
    text = path.read_text().splitlines()
    if not text or text[-1] != "end":
        fail(f"{path} does not end with its end line, so it is cut short")
    head = {}
    groups = {}
    cells = {}
    current = None
    for number, line in enumerate(text[:-1], 1):
        fields = line.split()
        try:
            if fields[0] == "cell" and len(fields) == 6:
                current = {"ref": fields[2], "group": fields[3], "dynamic": float(fields[4]),
                           "leakage": float(fields[5]), "pins": []}
                cells[fields[1]] = current
            elif fields[0] == "pin" and len(fields) == 4 and current is not None:
                current["pins"].append((fields[1], fields[2], fields[3]))
            elif fields[0] == "group" and len(fields) == 4:
                groups[fields[1]] = (float(fields[2]), float(fields[3]))
            elif fields[0] in ("test", "corner", "netlist", "parasitics", "activity", "cells",
                               "without_liberty") and len(fields) == 2:
                head[fields[0]] = fields[1]
            elif fields[0] in ("window_ns", "pins_annotated") and len(fields) == 3:
                head[fields[0]] = (fields[1], fields[2])
            else:
                raise ValueError
        except ValueError:
            fail(f"{path}:{number} cannot be parsed: '{line}'")
    for key in ("test", "corner", "netlist", "parasitics", "window_ns", "cells"):
        if key not in head:
            fail(f"{path} gives no {key}")
    for group in GROUPS + ("macro", "pad"):
        if group not in groups:
            fail(f"{path} has no total for {group}")
    if int(head["cells"]) != len(cells):
        fail(f"{path} lists {len(cells)} cells, its count line {head['cells']}")
    return head, groups, cells


# Registers, clock gates and ties keep their unit's path in their names. A clock-network cell goes
# with the gate branch that it serves: the nearest gate above it, or the free root port, and the
# branch belongs to its gate's unit. Logic and the buffers that placement and repair added go with
# the named cells that their outputs reach through such cells, shared by count, or with the named
# cells that drive them where their cone ends only at pads.
def split(cells):
    """Share of each unit in each cell: {cell: {unit: fraction}}, and the branch of each clock cell."""
    drivers = {}
    loads = defaultdict(list)
    for name, cell in cells.items():
        for pin, direction, net in cell["pins"]:
            if direction == "output":
                drivers[net] = name
            elif direction == "input":
                loads[net].append(name)

    named = {name: unit_of(name) for name in cells}

    # Clock branches: climb from a clock cell's inputs to the nearest clock gate or free root.
    branch = {}

    def branch_of(name, depth=0):
        if name in branch:
            return branch[name]
        cell = cells[name]
        if "lgcp" in cell["ref"]:
            branch[name] = name
            return name
        if depth > 64:
            fail(f"clock path above {name} does not end")
        result = None
        for pin, direction, net in cell["pins"]:
            if direction != "input":
                continue
            driver = drivers.get(net)
            if driver is None:
                continue
            if cells[driver]["group"] == "pad":
                port = re.sub(r"^u_pad_[nsew]_", "", driver.split(".")[0])
                result = f"free root {port}"
            elif cells[driver]["group"] == "clock":
                result = branch_of(driver, depth + 1)
            if result:
                break
        if result is None:
            fail(f"clock cell {name} has no clock gate or root above it")
        branch[name] = result
        return result

    share = {}

    def forward(name, seen):
        """Units reached from the outputs of an unnamed cell, as counts."""
        if name in memo:
            return memo[name]
        if name in seen:
            return {}
        seen.add(name)
        counts = defaultdict(float)
        for pin, direction, net in cells[name]["pins"]:
            if direction != "output":
                continue
            for load in loads.get(net, ()):
                unit = named[load]
                if unit == "pads":
                    continue
                if unit is not None:
                    counts[unit] += 1.0
                else:
                    for sub, value in normalised(forward(load, seen)).items():
                        counts[sub] += value
        memo[name] = dict(counts)
        return memo[name]

    def backward(name, seen):
        if name in seen:
            return {}
        seen.add(name)
        counts = defaultdict(float)
        for pin, direction, net in cells[name]["pins"]:
            if direction != "input":
                continue
            driver = drivers.get(net)
            if driver is None:
                continue
            unit = named[driver]
            if unit is not None:
                counts[unit] += 1.0
            else:
                for sub, value in normalised(backward(driver, seen)).items():
                    counts[sub] += value
        return dict(counts)

    memo = {}
    for name, cell in cells.items():
        if cell["group"] in ("macro", "pad"):
            continue
        if cell["group"] == "clock":
            top = branch_of(name)
            unit = "free roots" if top.startswith("free root") else named[top]
            if unit is None:
                fail(f"clock gate {top} is in no unit")
            share[name] = {unit: 1.0}
        elif named[name] is not None:
            share[name] = {named[name]: 1.0}
        else:
            counts = forward(name, set())
            if not counts:
                counts = backward(name, set())
            if not counts:
                fail(f"cell {name} reaches and is driven by no named cell")
            share[name] = normalised(counts)
    return share, branch


def normalised(counts):
    total = sum(counts.values())
    return {unit: value / total for unit, value in counts.items()} if total else {}


def tabulate(cells, share):
    table = defaultdict(lambda: defaultdict(float))
    for name, parts in share.items():
        cell = cells[name]
        for unit, fraction in parts.items():
            table[unit][cell["group"]] += fraction * cell["dynamic"]
            table[unit]["leakage"] += fraction * cell["leakage"]
    return table


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of each run by unit")
    parser.add_argument("--cells", required=True, help="folder of <test>.cells files")
    parser.add_argument("--tests", nargs="+", required=True)
    parser.add_argument("--netlist", required=True, help="layout netlist that every file must come from")
    parser.add_argument("--parasitics", required=True, help="parasitics file that every file must come from")
    parser.add_argument("--branches", type=int, default=12, help="clock branches listed per test")
    args = parser.parse_args()

    tables = {}
    totals = {}
    for test in args.tests:
        path = Path(args.cells) / f"{test}.cells"
        if not path.is_file():
            fail(f"missing cell file {path}")
        head, groups, cells = read_cells(path)
        if head["netlist"] != args.netlist or head["parasitics"] != args.parasitics:
            fail(f"{path} was made from {head['netlist']} and {head['parasitics']}, not {args.netlist} and {args.parasitics}")
        share, branch = split(cells)
        table = tabulate(cells, share)
        # The split must add up to the timer's own totals within 0.1%
        for group in GROUPS:
            mine = sum(row[group] for row in table.values())
            theirs = groups[group][0]
            if abs(mine - theirs) > 1e-3 * max(theirs, 1e-9):
                fail(f"{test}: {group} adds up to {mine * 1e3:.6f} mW, the timer gives {theirs * 1e3:.6f} mW")
        leak = sum(row["leakage"] for row in table.values())
        theirs = sum(groups[group][1] for group in GROUPS)
        if abs(leak - theirs) > 1e-3 * theirs:
            fail(f"{test}: leakage adds up to {leak * 1e3:.6f} mW, the timer gives {theirs * 1e3:.6f} mW")
        tables[test] = table
        totals[test] = sum(groups[group][0] + groups[group][1] for group in GROUPS)
        print(f"power_split: {test} {head['corner']} {len(cells)} cells, standard cells {totals[test] * 1e3:.4f} mW, "
              f"split adds up within 0.1% in every group")

        branches = defaultdict(float)
        for name, top in branch.items():
            branches[top] += cells[name]["dynamic"]
        print(f"power_split: | {test}: clock branches by power (mW), the {args.branches} largest")
        for top, value in sorted(branches.items(), key=lambda item: -item[1])[:args.branches]:
            print(f"power_split: |   {top:<70s} {value * 1e3:8.4f}")

    order = [label for label, _ in UNITS] + ["free roots"]
    units = [unit for unit in order if any(unit in table for table in tables.values())]
    print("power_split: | standard-cell power by unit (mW): clock / sequential / combinational, leakage in the total")
    print("power_split: | " + f"{'unit':<27s}" + "".join(f"{test:>26s}" for test in args.tests))
    for unit in units:
        row = f"{unit:<27s}"
        for test in args.tests:
            values = tables[test].get(unit, {})
            total = sum(values.get(key, 0.0) for key in GROUPS + ("leakage",))
            row += f"  {values.get('clock', 0) * 1e3:5.3f}/{values.get('sequential', 0) * 1e3:5.3f}/" \
                   f"{values.get('combinational', 0) * 1e3:5.3f} ={total * 1e3:6.3f}"
        print("power_split: | " + row)
    row = f"{'total':<27s}"
    for test in args.tests:
        row += f"{'':>19s}={totals[test] * 1e3:6.3f}"
    print("power_split: | " + row)
    print("power_split: PASS split of " + ", ".join(args.tests))


if __name__ == "__main__":
    main()
