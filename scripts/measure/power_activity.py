#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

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
    return subprocess.run(command).returncode


def bench_settings(design_json):
    design = json.loads(Path(design_json).read_text())
    bench = design["bench"]
    flags = [f"-I{path}" for path in design.get("inc") or []] + [f"-I{path}" for path in bench.get("inc") or []]
    for name, value in {**(design.get("defines") or {}), **(bench.get("defines") or {})}.items():
        flags.append(f"-D{name}" if value is None else f"-D{name}={value}")
    return {
        "rtl": design["files"],
        "bench": bench["files"],
        "top": bench["top"],
        "flags": flags,
        "plusargs": bench.get("plusargs") or [],
        "period": design["clocks"][0]["period_ns"],
    }


def plusargs_for(settings, test):
    """A run's plusargs. A run that shares its simulation with others (+test=a,b) is taken alone."""
    for entry in settings["plusargs"]:
        words = entry.split()
        for index, word in enumerate(words):
            if word.startswith("+test=") and test in word[len("+test="):].split(","):
                words[index] = f"+test={test}"
                return f"{' '.join(words)} +period_ns={settings['period']:g}"
    raise CannotRun(f"the bench has no run +test={test}")


def record(arguments, settings, folder):
    test = arguments.test
    common = {
        "POWER_FLAGS": " ".join(settings["flags"]),
        "POWER_BENCH": " ".join(settings["bench"]),
        "POWER_BENCH_TOP": settings["top"],
        "POWER_PLUSARGS": plusargs_for(settings, test),
        "POWER_THREADS": arguments.threads,
    }

    # WINDOW FROM THE RTL RUN
    rtl_log = folder / f"{test}.rtl.log"
    status = make(arguments, "power-window", common | {"POWER_RTL": " ".join(settings["rtl"]), "POWER_LOG": rtl_log})
    if status or not passed(rtl_log):
        raise CannotRun(f"the RTL run of {test} did not pass; see {rtl_log}")
    start_name, start, end = window(rtl_log, arguments.from_figure, arguments.to_figure)
    print(f"power_activity: {test} window {start} to {end} ns ({start_name} and its end, from the RTL run)")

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

    # WINDOW FOR THE TIMER
    (folder / f"{test}.window").write_text(
        f"netlist {arguments.netlist}\nscope {settings['top']}/dut\nfrom_ns {start}\nto_ns {end}\n")
    print(f"power_activity: {test} activity {activity} of {arguments.netlist}")


def main():
    parser = argparse.ArgumentParser(description="Activity of the layout netlist over one testbench run's window")
    parser.add_argument("--test", required=True)
    parser.add_argument("--netlist", required=True, help="the layout's netlist")
    parser.add_argument("--design-json", default="design.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--from-figure", help="FIGURE that starts the window; default the one ending in start_ns")
    parser.add_argument("--to-figure", help="FIGURE that ends the window; default the one ending in end_ns")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--make", default="make")
    parser.add_argument("--power-mk", default="tools/power.mk")
    arguments = parser.parse_args()

    folder = Path(arguments.out)
    try:
        folder.mkdir(parents=True, exist_ok=True)
        for stale in [f"{arguments.test}.window", f"{arguments.test}.saif", f"{arguments.test}.status"]:
            (folder / stale).unlink(missing_ok=True)
        for path in [arguments.design_json, arguments.netlist, arguments.power_mk]:
            if not Path(path).is_file():
                raise CannotRun(f"missing file {path}")
        record(arguments, bench_settings(arguments.design_json), folder)
    except (CannotRun, KeyError, ValueError, OSError) as error:
        print(f"power_activity: FAIL {arguments.test} cannot record activity: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
