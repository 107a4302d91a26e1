#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
IDLE_LIMIT = 0.15
QUARTER_LIMIT = 0.40
TICKS_PER_NS = 1000  # the netlist run's time precision, 1 ps


class CannotRun(Exception):
    pass


def figures(log):
    found = {}
    for line in log.read_text(errors="replace").splitlines():
        match = re.match(r"\s*FIGURE\s+(\S+)\s+(-?[0-9.eE+-]+)\s*$", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


def window(log, start_name, end_name):
    found = figures(log)
    if not start_name:
        starts = [name for name in found if name.endswith("start_ns")]
        if len(starts) != 1:
            raise CannotRun(f"{log} gives {len(starts)} FIGURE lines ending in start_ns; name the window's figures")
        start_name = starts[0]
    if not end_name:
        ends = [name for name in found if name.endswith("end_ns")]
        if len(ends) != 1:
            raise CannotRun(f"{log} gives {len(ends)} FIGURE lines ending in end_ns; name the window's figures")
        end_name = ends[0]
    if start_name not in found or end_name not in found:
        raise CannotRun(f"{log} gives no FIGURE {start_name} and {end_name}")
    start, end = found[start_name], found[end_name]
    if not start.is_integer() or not end.is_integer() or end <= start:
        raise CannotRun(f"{log} gives the window {start} to {end} ns, which is not a whole, rising pair of ns")
    return start_name, int(start), int(end)


def passed(log):
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    return bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in lines


def faults(log):
    return [line for line in log.read_text(errors="replace").splitlines()
            if re.search(r"BENCH FAIL|^\s*%?(error|fatal)\b|assertion\s+(failed|violat)", line, re.IGNORECASE)]


# Time of the last step before the simulator's stop, from the ended line of its status file
def stop_time_ns(status_file):
    if not status_file.is_file():
        return None
    for line in status_file.read_text(errors="replace").splitlines():
        match = re.match(r"\s*timeout\s+(\d+)\s*$", line)
        if match:
            return int(match.group(1)) / TICKS_PER_NS
    return None


def make(arguments, target, variables):
    command = [arguments.make, "-s", "-f", arguments.power_mk, target] + [f"{key}={value}" for key, value in variables.items()]
    result = subprocess.run(command)
    return result.returncode


def bench_settings(design_json):
    design = json.loads(Path(design_json).read_text())
    bench = design["bench"]
    flags = [f"-I{path}" for path in design.get("inc") or []] + [f"-I{path}" for path in bench.get("inc") or []]
    for name, value in {**(design.get("defines") or {}), **(bench.get("defines") or {})}.items():
        flags.append(f"-D{name}" if value is None else f"-D{name}={value}")
    period = design["clocks"][0]["period_ns"]
    return {
        "rtl": design["files"],
        "bench": bench["files"],
        "top": bench["top"],
        "flags": flags,
        "plusargs": bench.get("plusargs") or [],
        "period": period,
    }


def plusargs_for(settings, test):
    for entry in settings["plusargs"]:
        if f"+test={test}" in entry.split():
            return f"{entry} +period_ns={settings['period']:g}"
    raise CannotRun(f"the bench has no run +test={test}")


def measure_test(arguments, settings, test, check_memory):
    folder = Path(arguments.out)
    plusargs = plusargs_for(settings, test)
    common = {
        "POWER_FLAGS": " ".join(settings["flags"]),
        "POWER_BENCH": " ".join(settings["bench"]),
        "POWER_BENCH_TOP": settings["top"],
        "POWER_PLUSARGS": plusargs,
    }

    # WINDOW FROM THE RTL RUN
    rtl_log = folder / f"{test}.rtl.log"
    status = make(arguments, "power-window", common | {"POWER_RTL": " ".join(settings["rtl"]), "POWER_LOG": rtl_log})
    if status or not passed(rtl_log):
        raise CannotRun(f"the RTL run of {test} did not pass; see {rtl_log}")
    start_name, start, end = window(rtl_log, arguments.from_figure, arguments.to_figure)
    print(f"power_ratios: {test} window {start} to {end} ns ({start_name} and its end, from the RTL run)")

    # ACTIVITY FROM THE NETLIST RUN
    # The netlist run is stopped at the window's end, before the bench prints its figures, so
    # its window is the RTL run's, and the status file must show the stop at that end.
    activity = folder / f"{test}.saif"
    netlist_log = folder / f"{test}.netlist.log"
    status_file = folder / f"{test}.status"
    status = make(arguments, "power-activity", common | {
        "POWER_NETLIST": arguments.netlist, "POWER_SCOPE": f"{settings['top']}.dut", "POWER_FROM_NS": start,
        "POWER_TO_NS": end, "POWER_ACTIVITY": activity, "POWER_STATUS": status_file,
        "POWER_LOG": netlist_log})
    if status or not activity.is_file():
        raise CannotRun(f"the netlist run of {test} gave no activity; see {netlist_log}")
    trouble = faults(netlist_log)
    if trouble:
        raise CannotRun(f"the netlist run of {test} reports '{trouble[0].strip()}'; see {netlist_log}")
    stopped = stop_time_ns(status_file)
    if stopped is None or not end - settings["period"] <= stopped <= end:
        raise CannotRun(f"the netlist run of {test} ended at {stopped} ns, not at the window's end {end} ns;"
                        f" see {status_file}")

    # POWER
    environment = os.environ | {
        "MEASURE_TEST": test, "MEASURE_LIBS": " ".join(arguments.libs), "MEASURE_NETLIST": arguments.netlist,
        "MEASURE_TOP": arguments.top, "MEASURE_SDC": arguments.sdc, "MEASURE_SPEF": arguments.spef or "",
        "MEASURE_ACTIVITY": str(activity), "MEASURE_SCOPE": f"{settings['top']}/dut",
        "MEASURE_FROM_NS": str(start), "MEASURE_TO_NS": str(end),
    }
    report = folder / f"{test}.power.log"
    with open(report, "w") as stream:
        result = subprocess.run([arguments.timer, "-no_init", "-no_splash", "-exit", str(HERE / "power_report.tcl")],
                                env=environment, stdout=stream, stderr=subprocess.STDOUT)
    text = report.read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith("power_report:") and " cells_mw " not in line and " memory_enables " not in line:
            if " memory " not in line or check_memory:
                print(line.replace("power_report:", "power_ratios:", 1))
    cells = re.search(rf"^power_report: {re.escape(test)} cells_mw (\S+)$", text, re.M)
    if result.returncode or not cells:
        raise CannotRun(f"the power report of {test} failed; see {report}")
    memory = re.search(rf"^power_report: {re.escape(test)} memory_enables (\d+) accessed (\d+)$", text, re.M)
    if not memory:
        raise CannotRun(f"the power report of {test} gives no memory enables; see {report}")
    return float(cells.group(1)), int(memory.group(2))


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power at idle and quarter load against full load")
    parser.add_argument("--design-json", default="design.json")
    parser.add_argument("--netlist", required=True, help="the layout's netlist")
    parser.add_argument("--spef", required=True, help="the layout's parasitics at the power corner")
    parser.add_argument("--synth-netlist", default="build/synth/brookite.v",
                        help="measured without parasitics when the layout's netlist or parasitics are missing")
    parser.add_argument("--top", default="brookite")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", default="build/measure/power")
    parser.add_argument("--full", default="workload")
    parser.add_argument("--quarter", nargs="+", default=["quarter_spread", "quarter_grouped"])
    parser.add_argument("--idle", default="idle")
    parser.add_argument("--from-figure", help="FIGURE that starts the window; default the one ending in start_ns")
    parser.add_argument("--to-figure", help="FIGURE that ends the window; default the one ending in end_ns")
    parser.add_argument("--make", default="make")
    parser.add_argument("--power-mk", default="tools/power.mk")
    parser.add_argument("--timer", default="sta")
    arguments = parser.parse_args()

    # NETLIST AND PARASITICS
    if Path(arguments.netlist).is_file() and Path(arguments.spef).is_file():
        print(f"power_ratios: layout netlist {arguments.netlist} with parasitics {arguments.spef}")
    else:
        missing = arguments.netlist if not Path(arguments.netlist).is_file() else arguments.spef
        print(f"power_ratios: WITHOUT PARASITICS: {missing} is missing, so the synthesized netlist"
              f" {arguments.synth_netlist} is measured with pin loads only, no wires and no clock tree")
        arguments.netlist = arguments.synth_netlist
        arguments.spef = None

    try:
        for path in [arguments.design_json, arguments.netlist, arguments.sdc, arguments.power_mk] + arguments.libs:
            if not Path(path).is_file():
                raise CannotRun(f"missing file {path}")
        Path(arguments.out).mkdir(parents=True, exist_ok=True)
        settings = bench_settings(arguments.design_json)
        power = {}
        accesses = 0
        for test in [arguments.full, *arguments.quarter, arguments.idle]:
            power[test], accessed = measure_test(arguments, settings, test, test == arguments.idle)
            if test == arguments.idle:
                accesses = accessed
    except (CannotRun, KeyError, ValueError, OSError) as error:
        print(f"power_ratios: FAIL cannot measure: {error}")
        sys.exit(1)

    # RATIOS
    full = power[arguments.full]
    if full <= 0:
        print(f"power_ratios: FAIL full load gives {full} mW")
        sys.exit(1)
    verdict = True
    print(f"power_ratios: full load ({arguments.full}) {full:.4f} mW")
    limits = [(arguments.idle, IDLE_LIMIT)] + [(test, QUARTER_LIMIT) for test in arguments.quarter]
    for test, limit in limits:
        ratio = power[test] / full
        met = ratio <= limit
        verdict &= met
        print(f"power_ratios: {test} {power[test]:.4f} mW, {100 * ratio:.1f}% of full load (limit {100 * limit:.0f}%),"
              f" {'met' if met else 'over'}")
    print(f"power_ratios: idle memory accesses {accesses} enable pins active (limit 0),"
          f" {'met' if accesses == 0 else 'over'}")
    verdict &= accesses == 0
    basis = "layout with parasitics" if arguments.spef else "synthesized netlist without parasitics"
    print(f"power_ratios: {'PASS' if verdict else 'FAIL'} ({basis})")
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    main()
