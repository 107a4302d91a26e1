#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

SPARE_PREFIX = "spare_"
SPARE_TIE = "sg13g2_tielo"
TIE_FANOUT = 8
OUTPUT_PINS = {"Y", "X", "Q", "Q_N"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def fail(message):
    print(f"spare cells: FAIL {message}")
    sys.exit(1)


def read_instances(path):
    """Cells of a flat netlist: {name: (master, {pin: net})}, with "" for an open pin."""
    instances = {}
    text = re.sub(r"//[^\n]*", "", open(path).read())
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in KEYWORDS:
            continue
        found = INSTANCE.match(statement)
        if not found:
            continue
        master, name, body = found.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        fail(f"{path} holds no cell")
    return instances


def chain_length(path):
    total = 0
    chains = 0
    with open(path) as report:
        next(report)
        for line in report:
            fields = line.split()
            if len(fields) >= 3:
                total += int(fields[2])
                chains += 1
    return chains, total


def read_used(path):
    """Spare cells that a metal-only change wired into the logic, with the inputs it left on their tie.

    A line starts with the spare's name, and its tenth word, where there is one, lists the tied inputs.
    A later "released NAME" line gives a spare back to its ties."""
    used = {}
    for line in open(path):
        words = line.split()
        if words and words[0].startswith(SPARE_PREFIX):
            used[words[0]] = set(words[9].split(",")) if len(words) > 9 and words[9] != "-" else set()
        elif len(words) == 2 and words[0] == "released":
            used.pop(words[1], None)
    if not used:
        fail(f"{path} names no spare cell")
    return used


def check_used(instances, used, ties):
    faults = []
    for name, tied in sorted(used.items()):
        if name not in instances:
            faults.append(f"used spare {name} is missing")
            continue
        master, pins = instances[name]
        if not any(net for pin, net in pins.items() if pin in OUTPUT_PINS):
            faults.append(f"used spare {name} drives no net")
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                continue
            if pin in tied:
                if net not in ties:
                    faults.append(f"used spare {name}/{pin} should be tied low, is on {net or 'no net'}")
            elif not net or net in ties:
                faults.append(f"used spare {name}/{pin} is on {net or 'no net'}")
    if faults:
        fail(f"{len(faults)} faults, first {faults[0]}")
    print(f"spare cells: {len(used)} used by the metal-only change, every output and input wired, "
          f"{sum(len(tied) for tied in used.values())} inputs left on their ties as listed")


def check_spares(instances, spares):
    # TIES AND THEIR NETS
    tie_loads = defaultdict(list)
    ties = {pins.get("L_LO") for master, pins in spares.values() if master == SPARE_TIE}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if net and net in ties and master != SPARE_TIE:
                tie_loads[net].append(name)

    faults = []
    for net, loads in tie_loads.items():
        strangers = [name for name in loads if not name.startswith(SPARE_PREFIX)]
        if strangers:
            faults.append(f"tie net {net} reaches {strangers[0]}")
        if len(loads) > TIE_FANOUT:
            faults.append(f"tie net {net} has {len(loads)} loads")
    kinds = Counter()
    for name, (master, pins) in sorted(spares.items()):
        kinds[name.split("_")[2]] += 1
        if master == SPARE_TIE:
            if not pins.get("L_LO"):
                faults.append(f"{name} drives no net")
            continue
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                faults.append(f"{name}/{pin} drives {net}")
            elif pin not in OUTPUT_PINS and net not in ties:
                faults.append(f"{name}/{pin} is on {net or 'no net'}, not on a spare tie net")
    if faults:
        fail(f"{len(faults)} faults, first {faults[0]}")
    clusters = {name.split("_")[1] for name in spares}
    mix = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
    print(f"spare cells: {len(spares)} of {len(instances)} cells in {len(clusters)} clusters ({mix}),"
          f" inputs on {len(ties)} tie nets, outputs open")


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a layout netlist, counted apart from the design's cells")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chain-report", help="the stitcher's chain report, to hold the scan flops against")
    parser.add_argument("--used", help="list of the spare cells that a metal-only change wired in")
    arguments = parser.parse_args()

    instances = read_instances(arguments.netlist)
    spares = {name: cell for name, cell in instances.items() if name.startswith(SPARE_PREFIX)}
    if arguments.used:
        used = read_used(arguments.used)
        ties = {pins.get("L_LO") for master, pins in spares.values() if master == SPARE_TIE}
        check_used(instances, used, ties)
        spares = {name: cell for name, cell in spares.items() if name not in used}
    if spares:
        check_spares(instances, spares)
    else:
        print(f"spare cells: none in {arguments.netlist}")

    # SCAN FLOPS AGAINST THE CHAINS
    if arguments.chain_report:
        scan_flops = [name for name, (master, _) in instances.items() if master.startswith("sg13g2_sdf")]
        spare_flops = [name for name in scan_flops if name.startswith(SPARE_PREFIX)]
        chains, chained = chain_length(arguments.chain_report)
        own = len(scan_flops) - len(spare_flops)
        print(f"spare cells: {own} scan flops in the netlist and {chained} in the {chains} chains,"
              f" {len(spare_flops)} spare flops outside them")
        if own != chained:
            fail(f"{own - chained} scan flops of the netlist are in no chain")


if __name__ == "__main__":
    main()
