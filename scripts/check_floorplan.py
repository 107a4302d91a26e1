#!/usr/bin/env python3
import argparse
import os
import re
import sys

MAX_UTILIZATION = 0.52
MACRO_KEEP_OUT = 10.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SCAN_CHAINS = 8
DATA_BANK = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
CONNECTION_MACRO = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
SUPPLY_PADS = ["sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"]
SPARE_PREFIX = "spare_"
SPARE_TIE = "sg13g2_tielo"

# PIN TABLE

PAD_SIDES = {}
for index in range(20):
    PAD_SIDES[f"sti[{index}]"] = "west"
    PAD_SIDES[f"sto[{index}]"] = "east"
for index in range(20, 32):
    PAD_SIDES[f"sti[{index}]"] = "north"
    PAD_SIDES[f"sto[{index}]"] = "south"
for port in ["c16i", "fpi", "mfi", "clk", "rst_n"]:
    PAD_SIDES[port] = "north"
for port in ["c16o", "fpo", "sclk", "cs_n", "mosi", "miso", "test_mode", "scan_en", "ode"]:
    PAD_SIDES[port] = "south"


def unescape(name):
    return name.replace("\\", "")


# LEF AND DEF READING

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_lef_pins(paths):
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro, pin = words[1], None
                    pins[macro] = {}
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    pins[macro].pop(pin, None)
                    pin = None
    return pins


def def_sections(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return found.group(1) if found else ""

    return text, units, die, section


def read_components(section, units):
    components = {}
    for record in section("COMPONENTS").split(";"):
        words = record.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = unescape(words[1]), words[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", record)
        if place:
            status, x, y, orient = place.groups()
            components[name] = (master, status, int(x) / units, int(y) / units, orient)
        else:
            components[name] = (master, "UNPLACED", None, None, None)
    return components


def read_nets(section):
    nets = {}
    for record in (section("SPECIALNETS") + section("NETS")).split(";\n"):
        words = record.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pins = re.findall(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)", record.split("+ ROUTED")[0].split("+ USE")[0])
        nets[unescape(words[1])] = {
            "pins": [(unescape(inst), pin) for inst, pin in pins],
            "layers": set(re.findall(r"(?:ROUTED|NEW) (\w+)", record)),
        }
    return nets


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def footprint(component, sizes):
    master, _, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# CHECKS

class Report:
    def __init__(self):
        self.failures = 0

    def fail(self, message):
        self.failures += 1
        print(f"FAIL: {message}")

    def good(self, message):
        print(f"ok: {message}")


def check_settings(report, settings):
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
        report.fail(f"signal routing layers {low}..{high} reach beyond Metal1..Metal5")
    else:
        report.good(f"signal routing layers {low}..{high}")


# The limit sized the core from the design's own cells, so the spare cells are shown beside it.
def check_utilization(report, components, sizes, core):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    spare = 0.0
    for name, (master, status, *_) in components.items():
        if status == "UNPLACED" or master not in sizes:
            continue
        if master.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad", "sg13g2_fill", "sg13g2_decap")):
            continue
        width, height = sizes[master]
        if name.startswith(SPARE_PREFIX):
            spare += width * height
        else:
            used += width * height
    utilization = used / core_area
    spares = f" (the spare cells add {spare / core_area:.2%}, {(used + spare) / core_area:.2%} in all)"
    if utilization > MAX_UTILIZATION:
        report.fail(f"core utilization {utilization:.1%} is over {MAX_UTILIZATION:.0%}{spares}")
    else:
        report.good(f"core utilization {utilization:.1%}{spares}")


def check_macros(report, components, sizes, core):
    blocks = {DATA_BANK: [], CONNECTION_MACRO: []}
    for name, component in components.items():
        if component[0] in blocks:
            blocks[component[0]].append(name)
    core_middle = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
    for master, corner in ((DATA_BANK, "north-west"), (CONNECTION_MACRO, "south-east")):
        names = blocks[master]
        if len(names) != 4:
            report.fail(f"{len(names)} {master} macros, not 4")
            continue
        if any(components[name][1] == "UNPLACED" for name in names):
            report.fail(f"{master} macros are not all placed")
            continue
        boxes = {name: footprint(components[name], sizes) for name in names}
        middle_y = sorted((box[1] + box[3]) / 2 for box in boxes.values())
        split = (middle_y[1] + middle_y[2]) / 2
        for name, box in boxes.items():
            orient = components[name][4]
            row = "north" if (box[1] + box[3]) / 2 > split else "south"
            wanted = "N" if row == "north" else "FS"
            if orient != wanted:
                report.fail(f"{name} in the {row} pair is {orient}, not {'R0' if wanted == 'N' else 'MX'}")
        center_x = sum((box[0] + box[2]) / 2 for box in boxes.values()) / 4
        center_y = sum((box[1] + box[3]) / 2 for box in boxes.values()) / 4
        west = center_x < core_middle[0]
        north = center_y > core_middle[1]
        if (corner == "north-west") != (west and north) or (corner == "south-east") != (not west and not north):
            report.fail(f"the {master} block is not in the {corner} of the core")
        report.good(f"{master} block checked for place and orientation")
    return [footprint(components[name], sizes) for names in blocks.values() for name in names
            if components[name][1] != "UNPLACED"]


def check_keep_out(report, components, sizes, macro_boxes, core):
    intruders = []
    for box in macro_boxes:
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            report.fail(f"a macro at ({box[0]:.2f}, {box[1]:.2f}) lies outside the core")
    zones = [(box[0] - MACRO_KEEP_OUT, box[1] - MACRO_KEEP_OUT, box[2] + MACRO_KEEP_OUT, box[3] + MACRO_KEEP_OUT)
             for box in macro_boxes]
    for name, component in components.items():
        master, status = component[0], component[1]
        if status == "UNPLACED" or master not in sizes or master in (DATA_BANK, CONNECTION_MACRO):
            continue
        if master.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
            continue
        box = footprint(component, sizes)
        if any(overlaps(box, zone) for zone in zones):
            intruders.append(name)
    if intruders:
        report.fail(f"{len(intruders)} cells inside a macro keep-out of {MACRO_KEEP_OUT} um, such as {intruders[0]}")
    else:
        report.good(f"no cell within {MACRO_KEEP_OUT} um of a macro")


def pad_side(box, die):
    distances = {
        "west": box[0] - die[0],
        "east": die[2] - box[2],
        "south": box[1] - die[1],
        "north": die[3] - box[3],
    }
    return min(distances, key=distances.get)


def check_pads(report, components, sizes, nets, die):
    pads = {name: component for name, component in components.items() if component[0].startswith("sg13g2_IOPad")}
    port_of_pad = {}
    for net_name, net in nets.items():
        for inst, pin in net["pins"]:
            if pin == "pad" and inst in pads:
                port_of_pad[inst] = net_name
    supplies = {}
    wrong = []
    for name, component in pads.items():
        if component[1] == "UNPLACED":
            report.fail(f"pad {name} is not placed")
            continue
        side = pad_side(footprint(component, sizes), die)
        if component[0] in SUPPLY_PADS:
            supplies.setdefault((side, component[0]), []).append(name)
            continue
        port = port_of_pad.get(name)
        if port not in PAD_SIDES:
            report.fail(f"pad {name} carries {port}, which the pin table lacks")
        elif PAD_SIDES[port] != side:
            wrong.append(f"{port} on the {side} side, not the {PAD_SIDES[port]}")
    for message in wrong:
        report.fail(f"pad for {message}")
    missing = sorted(set(PAD_SIDES) - set(port_of_pad.values()))
    if missing:
        report.fail(f"no pad for {', '.join(missing)}")
    for side in ("west", "north", "east", "south"):
        for master in SUPPLY_PADS:
            count = len(supplies.get((side, master), []))
            if count != 1:
                report.fail(f"{count} {master} pads on the {side} side, not 1")
    if not wrong and not missing:
        report.good(f"{len(pads)} pads on the sides of the pin table")


def check_routing_layers(report, nets):
    supplies = {"VDD", "VSS", "IOVDD", "IOVSS"}
    above = sorted(name for name, net in nets.items()
                   if name not in supplies and net["layers"] - set(SIGNAL_LAYERS))
    if above:
        report.fail(f"{len(above)} signal nets are routed above Metal5, such as {above[0]}")
    elif any(net["layers"] for net in nets.values()):
        report.good("signal wires on Metal1..Metal5 only")


def check_scan_chains(report, components, nets):
    scan_flops = {name for name, component in components.items()
                  if component[0].startswith("sg13g2_sdf") and not name.startswith(SPARE_PREFIX)}
    spare_flops = {name for name, component in components.items()
                   if component[0].startswith("sg13g2_sdf") and name.startswith(SPARE_PREFIX)}
    if not scan_flops:
        report.fail("the layout holds no scan flop, so the chains are not stitched")
        return
    net_of_pin = {}
    driver_of_net = {}
    for net_name, net in nets.items():
        for inst, pin in net["pins"]:
            net_of_pin[(inst, pin)] = net_name
            if pin in ("Q", "Q_N", "X", "Y", "p2c"):
                driver_of_net[net_name] = inst

    # Hold buffers, delay cells and inverter pairs from repair may sit between two flops of a chain.
    def source_of(net_name):
        for _ in range(32):
            driver = driver_of_net.get(net_name)
            if driver is None or not re.match(r"sg13g2_(buf|inv|dlygate|dlyhold)", components[driver][0]):
                return driver
            net_name = net_of_pin.get((driver, "A"))
        return None

    heads = 0
    open_inputs = []
    for name in scan_flops:
        net_name = net_of_pin.get((name, "SCD"))
        if net_name is None:
            open_inputs.append(name)
        elif source_of(net_name) not in scan_flops:
            heads += 1
    if open_inputs:
        report.fail(f"{len(open_inputs)} scan flops have no scan input, such as {sorted(open_inputs)[0]}")
    if heads != SCAN_CHAINS:
        report.fail(f"{heads} chains start from outside the flops, not {SCAN_CHAINS}")
    if not open_inputs and heads == SCAN_CHAINS:
        report.good(f"{len(scan_flops)} scan flops in {SCAN_CHAINS} chains, {len(spare_flops)} spare flops outside them")


# Every spare cell is placed, its inputs hang on nets that a spare tie cell drives and that
# reach spare cells alone, and its outputs are open.
def check_spares(report, components, nets, pins):
    spares = {name: component for name, component in components.items() if name.startswith(SPARE_PREFIX)}
    if not spares:
        report.fail("the layout holds no spare cell")
        return
    net_of_pin = {}
    for net_name, net in nets.items():
        for inst, pin in net["pins"]:
            if inst in spares:
                net_of_pin[(inst, pin)] = net_name
    tie_nets = {net_of_pin.get((name, "L_LO")) for name, component in spares.items() if component[0] == SPARE_TIE}
    problems = []
    kinds = {}
    for name, (master, status, *_) in sorted(spares.items()):
        kind = name.split("_")[2]
        kinds[kind] = kinds.get(kind, 0) + 1
        if status == "UNPLACED":
            problems.append(f"{name} is not placed")
        for pin, direction in pins.get(master, {}).items():
            net_name = net_of_pin.get((name, pin))
            if master == SPARE_TIE:
                if net_name is None:
                    problems.append(f"{name}/{pin} drives no net")
                elif any(not inst.startswith(SPARE_PREFIX) for inst, _ in nets[net_name]["pins"]):
                    problems.append(f"{name}/{pin} reaches a cell that is not a spare")
            elif direction == "INPUT" and net_name not in tie_nets:
                problems.append(f"{name}/{pin} is on {net_name}, not on a spare tie net")
            elif direction == "OUTPUT" and net_name is not None:
                problems.append(f"{name}/{pin} drives {net_name}")
    clusters = {name.split("_")[1] for name in spares}
    mix = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
    if problems:
        report.fail(f"{len(problems)} faults on spare cells, such as {problems[0]}")
    else:
        report.good(f"{len(spares)} spare cells in {len(clusters)} clusters ({mix}), inputs tied low, outputs open")


def main():
    parser = argparse.ArgumentParser(description="Check a placed or routed DEF and the flow settings against the floorplan and scan targets.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lefs = arguments.lef or [
        os.path.join(platform, "sg13g2_stdcell.lef"),
        os.path.join(platform, "sg13g2_io.lef"),
        os.path.join(platform, "bondpad_70x70.lef"),
        os.path.join(sram, DATA_BANK + ".lef"),
        os.path.join(sram, CONNECTION_MACRO + ".lef"),
    ]
    sizes = read_lef_sizes(lefs)
    pins = read_lef_pins(lefs)
    settings = read_config(arguments.config)
    _, units, die, section = def_sections(arguments.layout)
    components = read_components(section, units)
    nets = read_nets(section)
    core = [float(value) for value in settings["CORE_AREA"].split()]

    report = Report()
    check_settings(report, settings)
    check_utilization(report, components, sizes, core)
    macro_boxes = check_macros(report, components, sizes, core)
    check_keep_out(report, components, sizes, macro_boxes, core)
    check_pads(report, components, sizes, nets, die)
    check_routing_layers(report, nets)
    check_scan_chains(report, components, nets)
    check_spares(report, components, nets, pins)

    print(f"floorplan check: {report.failures} failures")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
