#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

IDLE_LIMIT = 0.15
QUARTER_LIMIT = 0.40
NUMBER = r"-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?"
SINGLE = {
    "test": r"(\S+)",
    "corner": r"(\S+)",
    "netlist": r"(\S+)",
    "parasitics": r"(\S+)",
    "activity": r"(\S+)",
    "window_ns": r"(\d+) (\d+)",
    "pins_annotated": r"(\d+) (\d+)",
    "clock_mw": f"({NUMBER})",
    "sequential_mw": f"({NUMBER})",
    "combinational_mw": f"({NUMBER})",
    "leakage_mw": f"({NUMBER})",
    "standard_cells_mw": f"({NUMBER})",
    "macro_mw": f"({NUMBER})",
    "pad_mw": f"({NUMBER})",
    "memory_enables": r"(\d+) accessed (\d+)",
    "spare_cells_mw": rf"(\d+) ({NUMBER})",
}
REPEATED = {
    "liberty": r"(\S+)",
    "memory": rf"(\S+) (idle|accessed) ({NUMBER}) ({NUMBER}) (\d+)",
}
PARTS = ["clock_mw", "sequential_mw", "combinational_mw", "leakage_mw"]


class BadReport(Exception):
    pass


def read_report(path, test, corner, netlist, spef):
    if not path.is_file():
        raise BadReport(f"missing report {path}")
    fields = {}
    memories = []
    lines = path.read_text(errors="replace").splitlines()
    if not lines or lines[-1] != "end":
        raise BadReport(f"{path} does not end with its end line, so it is cut short")
    for number, line in enumerate(lines[:-1], start=1):
        key, _, rest = line.partition(" ")
        pattern = SINGLE.get(key) or REPEATED.get(key)
        match = re.fullmatch(pattern, rest) if pattern else None
        if not match:
            raise BadReport(f"{path}:{number} cannot be parsed: '{line}'")
        if key in SINGLE:
            if key in fields:
                raise BadReport(f"{path}:{number} gives {key} twice")
            fields[key] = match.groups()
        elif key == "memory":
            memories.append(match.groups())
    missing = [key for key in SINGLE if key not in fields]
    if missing:
        raise BadReport(f"{path} gives no {', '.join(missing)}")

    # REPORT AGAINST ITS RUN
    if fields["test"][0] != test or fields["corner"][0] != corner:
        raise BadReport(f"{path} reports {fields['test'][0]} at {fields['corner'][0]}, not {test} at {corner}")
    if fields["netlist"][0] != netlist or fields["parasitics"][0] != spef:
        raise BadReport(f"{path} was made from {fields['netlist'][0]} and {fields['parasitics'][0]},"
                        f" not {netlist} and {spef}")
    power = {key: float(fields[key][0]) for key in PARTS + ["standard_cells_mw", "macro_mw", "pad_mw"]}
    if abs(sum(power[key] for key in PARTS) - power["standard_cells_mw"]) > 1e-5:
        raise BadReport(f"{path} gives a standard-cell total that is not the sum of its parts")
    enables, accessed = (int(value) for value in fields["memory_enables"])
    if enables == 0 or enables != len(memories) or accessed != sum(state == "accessed" for _, state, *_ in memories):
        raise BadReport(f"{path} lists {len(memories)} memory enables against its count of {enables}")
    power["accessed"] = [name for name, state, *_ in memories if state == "accessed"]
    power["spare_cells"] = int(fields["spare_cells_mw"][0])
    power["spare_mw"] = float(fields["spare_cells_mw"][1])
    return power


def read_reports(folder, netlist, parasitics, corners, tests):
    power = {}
    bad = []
    for corner in corners:
        spef = str(Path(parasitics) / f"{corner}.spef")
        for test in tests:
            path = Path(folder) / corner / f"{test}.rpt"
            try:
                power[corner, test] = read_report(path, test, corner, netlist, spef)
            except (BadReport, OSError, ValueError) as error:
                bad.append(str(error))
                print(f"power_ratios: FAIL {error}")
    if bad:
        print(f"power_ratios: FAIL cannot measure: {len(bad)} of {len(tests) * len(corners)} reports unusable")
        sys.exit(1)
    print(f"power_ratios: reports in {folder} from {netlist} and {parasitics}")
    return power


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return text + [rule]


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power at idle and quarter load against full load")
    parser.add_argument("--reports", required=True, help="folder with one folder of reports per corner")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--limit-corner", required=True, help="the corner at which the limits are held")
    parser.add_argument("--netlist", required=True, help="the layout's netlist that the reports must name")
    parser.add_argument("--parasitics", required=True, help="the folder of the layout's parasitics, one per corner")
    parser.add_argument("--full", default="workload")
    parser.add_argument("--quarter", nargs="+", default=["quarter_spread", "quarter_grouped"])
    parser.add_argument("--idle", default="idle")
    parser.add_argument("--before", nargs=3, metavar=("REPORTS", "NETLIST", "PARASITICS"),
                        help="reports of an earlier layout, listed beside these")
    arguments = parser.parse_args()

    tests = [arguments.full, *arguments.quarter, arguments.idle]
    limits = {arguments.idle: IDLE_LIMIT} | {test: QUARTER_LIMIT for test in arguments.quarter}
    if arguments.limit_corner not in arguments.corners:
        print(f"power_ratios: FAIL the limit corner {arguments.limit_corner} is not among {arguments.corners}")
        sys.exit(1)

    # REPORTS
    power = read_reports(arguments.reports, arguments.netlist, arguments.parasitics, arguments.corners, tests)
    before = read_reports(*arguments.before, arguments.corners, tests) if arguments.before else None

    # RATIOS
    misses = []
    rows = []
    for corner in arguments.corners:
        full = power[corner, arguments.full]["standard_cells_mw"]
        if full <= 0:
            print(f"power_ratios: FAIL {corner} full load gives {full} mW")
            sys.exit(1)
        held = corner == arguments.limit_corner
        for test in tests:
            figures = power[corner, test]
            print(f"power_ratios: {corner} {test} standard cells {figures['standard_cells_mw']:.4f} mW"
                  f" (clock {figures['clock_mw']:.4f}, sequential {figures['sequential_mw']:.4f},"
                  f" combinational {figures['combinational_mw']:.4f}, leakage {figures['leakage_mw']:.4f}),"
                  f" macros {figures['macro_mw']:.4f} mW, pads {figures['pad_mw']:.4f} mW,"
                  f" of the standard cells {figures['spare_cells']} spare cells {figures['spare_mw']:.4f} mW")
        for test, limit in limits.items():
            ratio = power[corner, test]["standard_cells_mw"] / full
            if held:
                verdict = "met" if ratio <= limit else "over"
                if ratio > limit:
                    misses.append(f"{test} {100 * ratio:.1f}% over {100 * limit:.0f}% at {corner}")
            else:
                verdict = f"for reference, the limit is held at {arguments.limit_corner}"
            print(f"power_ratios: {corner} {test} {100 * ratio:.1f}% of full load (limit {100 * limit:.0f}%), {verdict}")
        accessed = power[corner, arguments.idle]["accessed"]
        print(f"power_ratios: {corner} idle memory enables active {len(accessed)} (limit 0),"
              f" {'met' if not accessed else 'over: ' + ', '.join(accessed)}")
        if accessed:
            misses.append(f"{len(accessed)} memory enables active at idle at {corner}")

    # TABLES FOR THE RECORD
    header = ["Run"]
    for corner in arguments.corners:
        header += [f"{corner} (mW)", "of full load"]
    header.append(f"Limit ({arguments.limit_corner})")
    for test in tests:
        row = [test]
        for corner in arguments.corners:
            value = power[corner, test]["standard_cells_mw"]
            ratio = value / power[corner, arguments.full]["standard_cells_mw"]
            over = corner == arguments.limit_corner and test in limits and ratio > limits[test]
            row += [f"{value:.3f}", f"{100 * ratio:.1f}%" + (" (over)" if over else "")]
        row.append(f"{100 * limits[test]:.0f}%" if test in limits else "")
        rows.append(row)
    for line in table(header, rows):
        print(f"power_ratios: | {line}")
    header = ["Corner", "Run", "Clock", "Sequential", "Combinational", "Leakage", "Cells (mW)", "Macros", "Pads"]
    rows = [[corner, test] + [f"{power[corner, test][key]:.3f}" for key in
                              PARTS + ["standard_cells_mw", "macro_mw", "pad_mw"]]
            for corner in arguments.corners for test in tests]
    for line in table(header, rows):
        print(f"power_ratios: | {line}")
    if before:
        header = ["Corner", "Run", "Before (mW)", "After (mW)", "Change (mW)", "Before", "After"]
        rows = []
        for corner in arguments.corners:
            for test in tests:
                old = before[corner, test]["standard_cells_mw"]
                new = power[corner, test]["standard_cells_mw"]
                rows.append([corner, test, f"{old:.4f}", f"{new:.4f}", f"{new - old:+.4f}",
                             f"{100 * old / before[corner, arguments.full]['standard_cells_mw']:.1f}%",
                             f"{100 * new / power[corner, arguments.full]['standard_cells_mw']:.1f}%"])
        for line in table(header, rows):
            print(f"power_ratios: | {line}")

    if misses:
        print(f"power_ratios: FAIL {'; '.join(misses)}")
        sys.exit(1)
    print(f"power_ratios: PASS at {arguments.limit_corner}")


if __name__ == "__main__":
    main()
