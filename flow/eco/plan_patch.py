#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import time
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import derive_patch as derive  # noqa: E402

SPARE_FLOP = "sg13g2_sdfrbpq_1"
SPARE_KINDS = dict(derive.SPARE_KINDS)
SPARE_KINDS[SPARE_FLOP] = "FLOP"


class PlanError(Exception):
    pass


def log(message):
    print(f"plan: {message}", flush=True)


# NETLIST EDITS

def instance_table(netlist):
    return {name: (master, {pin: list(nets) for pin, nets in pins.items()})
            for name, master, pins in netlist.instances}


def rename_registers(netlist, renames):
    """A copy of the netlist with registers renamed, so that both designs name their cut points alike."""
    copy = derive.Netlist.__new__(derive.Netlist)
    copy.__dict__.update(netlist.__dict__)
    copy.instances = [(renames.get(name, name), master, pins) for name, master, pins in netlist.instances]
    return copy


def edit_netlist(netlist, patch):
    """The layout netlist as the layout step will leave it: patch cells, reconnections and rewires."""
    copy = derive.Netlist.__new__(derive.Netlist)
    copy.__dict__.update(netlist.__dict__)
    instances = instance_table(netlist)
    order = [name for name, _, _ in netlist.instances]
    separated = {}
    for index, change in enumerate(patch["reconnect"]):
        driver, pin = change["old_driver"].rsplit("/", 1)
        if instances[driver][1].get(pin) != [change["net"]]:
            raise PlanError(f"{change['old_driver']} does not drive {change['net']}")
        separated[change["old_driver"]] = f"plan_old_{index}"
        instances[driver][1][pin] = [f"plan_old_{index}"]
    new_driver = {change["new_driver"][5:]: change["net"] for change in patch["reconnect"]}

    def resolve(reference):
        kind, _, name = reference.partition(":")
        if kind == "cell":
            return new_driver.get(name, f"eco_out.{name}")
        if kind == "pin":
            if name in separated:
                return separated[name]
            instance, pin = name.rsplit("/", 1)
            return instances[instance][1][pin][0]
        if kind == "net":
            if name in new_driver.values():
                raise PlanError(f"patch reads the reconnected net {name} by name")
            return name
        raise PlanError(f"patch input {reference} is not understood")

    for cell in patch["cells"]:
        if cell["master"] not in SPARE_KINDS:
            raise PlanError(f"patch cell {cell['name']} is a {cell['master']}")
        pins = {pin: [resolve(reference)] for pin, reference in cell["inputs"].items()}
        for pin in tie_pins(cell["master"]):
            pins.setdefault(pin, ["1'b0"])
        pins[cell["output_pin"]] = [resolve(f"cell:{cell['name']}")]
        instances[cell["name"]] = (cell["master"], pins)
        order.append(cell["name"])
    for change in patch.get("rewire", []):
        instance, pin = change["pin"].rsplit("/", 1)
        if instance not in instances or pin not in instances[instance][1]:
            raise PlanError(f"no pin {change['pin']} to rewire")
        instances[instance][1][pin] = [resolve(change["source"])]
    for name in patch.get("release", []):
        if not name.startswith("spare_") or name not in instances:
            raise PlanError(f"{name} is no spare cell of the layout")
        master, pins = instances[name]
        for pin in pins:
            pins[pin] = ["1'b0"] if pin in tie_pins(master) else [f"open.{name}.{pin}"]
    copy.instances = [(name, instances[name][0], instances[name][1]) for name in order]
    return copy


def tie_pins(master):
    if master == SPARE_FLOP:
        return ["D", "SCD", "SCE", "CLK", "RESET_B"]
    return {"sg13g2_nand2_1": ["A", "B"], "sg13g2_nor2_1": ["A", "B"], "sg13g2_inv_2": ["A"],
            "sg13g2_mux2_1": ["A0", "A1", "S"], "sg13g2_a21oi_1": ["A1", "A2", "B1"],
            "sg13g2_buf_2": ["A"]}[master]


# PLAN RESOLUTION

class Resolver:
    """Turns the plan's references into names of the layout netlist."""

    def __init__(self, layout, library):
        self.layout = layout
        self.library = library
        self.pins = {}
        for name, master, pins in layout.netlist.instances:
            for pin, nets in pins.items():
                for bit, net in derive.pin_bits(pin, nets):
                    self.pins[f"{name}/{bit}"] = net

    def pin_net(self, path):
        if path not in self.pins:
            raise PlanError(f"no pin {path} in the layout")
        return self.pins[path]

    def single_input(self, net):
        """The input net of the buffer or inverter that drives net, with its inversion, or None."""
        source = self.layout.driver.get(net)
        if not source or source[0] != "cell":
            return None
        master, inputs, _ = self.layout.logic[source[1]]
        cell = self.library.cells[master]
        if len(cell.inputs) != 1:
            return None
        function = cell.functions[source[2]].replace(" ", "")
        pin = cell.inputs[0]
        if function == pin:
            return inputs[pin], False
        if function in (f"!{pin}", f"{pin}'", f"!({pin})"):
            return inputs[pin], True
        return None

    def root(self, net, inverting=False):
        """Walks up buffers (and inverters if asked) to the first other driver."""
        inverted = False
        while True:
            step = self.single_input(net)
            if step is None or (step[1] and not inverting):
                return net, inverted
            net, flip = step
            inverted ^= flip

    def net(self, reference):
        kind, _, name = reference.partition(":")
        if kind == "pin":
            return self.pin_net(name)
        if kind == "root":
            return self.root(self.pin_net(name))[0]
        if kind == "net":
            return name
        raise PlanError(f"reference {reference} is not understood")

    def driver_pin(self, net):
        source = self.layout.driver.get(net)
        if not source or source[0] != "cell":
            raise PlanError(f"net {net} has no cell driver")
        return f"{source[1]}/{source[2]}"

    def tree(self, net):
        """Loads of the buffer and inverter tree below net, as (instance, pin, inverted)."""
        leaves = []
        stack = [(net, False)]
        seen = set()
        while stack:
            current, inverted = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for load, pin in self.layout.loads.get(current, []):
                if load in self.layout.logic:
                    master, _, outputs = self.layout.logic[load]
                    cell = self.library.cells[master]
                    if len(cell.inputs) == 1 and len(outputs) == 1:
                        output = next(iter(outputs.values()))
                        step = self.single_input(output)
                        if step is not None:
                            stack.append((output, inverted ^ step[1]))
                            continue
                leaves.append((load, pin, inverted))
        return sorted(leaves)


def reached_points(layout, net):
    found = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for load, pin in layout.loads.get(current, []):
            if load in layout.logic:
                stack.extend(layout.logic[load][2].values())
            else:
                found.add(f"{load}/{pin}")
    for port in layout.netlist.outputs:
        if port in seen:
            found.add(f"port:{port}")
    return found


def read_places(path):
    """Instance places from a DEF, in microns."""
    places = {}
    units = 1000.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places


def groups_by_place(pins, places, size):
    """Splits load pins into groups of at most size, neighbours together (sorted along x, then y)."""
    located = sorted(pins, key=lambda pin: places.get(pin.rsplit("/", 1)[0], (0.0, 0.0)))
    count = -(-len(located) // size)
    chunk = -(-len(located) // count)
    groups = [located[start:start + chunk] for start in range(0, len(located), chunk)]
    return groups


def resolve_plan(plan, layout, library, places):
    resolver = Resolver(layout, library)
    patch = {"cells": [], "reconnect": [], "rewire": [], "registers": {}, "release": list(plan.get("release", []))}
    reconnected = {}

    for entry in plan.get("reconnect", []):
        net = resolver.net(entry["net"])
        patch["reconnect"].append({"net": net, "old_driver": resolver.driver_pin(net),
                                   "new_driver": entry["new_driver"], "why": entry.get("why", "")})
        reconnected[entry["net"]] = resolver.driver_pin(net)

    def reference(value):
        kind, _, name = value.partition(":")
        if kind == "cell":
            return value
        if kind == "old":
            if name not in reconnected:
                raise PlanError(f"{value} names no reconnected net")
            return f"pin:{reconnected[name]}"
        if kind == "inverse":
            net = resolver.net(name)
            step = resolver.single_input(net)
            if step is None or not step[1]:
                raise PlanError(f"{value}: {net} is not driven by an inverter")
            return f"net:{step[0]}"
        return f"net:{resolver.net(value)}"

    for cell in plan["cells"]:
        master = cell["master"]
        outputs = [pin for pin in library.cells[master].outputs] if master in library.cells else ["Q"]
        record = {"name": cell["name"], "master": master, "output_pin": outputs[0] if master != SPARE_FLOP else "Q",
                  "inputs": {pin: reference(value) for pin, value in cell.get("inputs", {}).items()},
                  "near": [resolver.driver_pin(resolver.net(value)) if value.startswith("net:") else value[4:]
                           for value in cell.get("near", [])]}
        if master == SPARE_FLOP:
            patch["registers"][cell["name"]] = cell["register"]
        patch["cells"].append(record)

    for entry in plan.get("rewire", []):
        patch["rewire"].append({"pin": entry["pin"], "source": reference(entry["source"]),
                                "why": entry.get("why", "")})

    # A split moves the loads of a tree that lead only to the chosen points onto a new signal of
    # the same or the opposite sense, and leaves every other load where it is.
    for entry in plan.get("split", []):
        root = resolver.net(entry["root"])
        wanted = re.compile(entry["points"])
        moved = {False: 0, True: 0}
        targets = defaultdict(list)
        for load, pin, inverted in resolver.tree(root):
            if load in layout.logic:
                points = set()
                for net in layout.logic[load][2].values():
                    points |= reached_points(layout, net)
            else:
                points = {f"{load}/{pin}"}
            matching = {point for point in points if wanted.search(point)}
            if not matching:
                continue
            if matching != points:
                log(f"split of {root}: {load}/{pin} stays, it also reaches "
                    f"{len(points - matching)} other points")
                continue
            if inverted and "inverted" not in entry:
                raise PlanError(f"split of {entry['root']}: {load}/{pin} needs the inverted signal")
            source = entry["inverted"] if inverted else entry["source"]
            targets[source].append(f"{load}/{pin}")
            moved[inverted] += 1
        # A source with more loads than the fanout limit drives them through spare buffers, one
        # buffer for each group of neighbouring loads.
        limit = entry.get("fanout", 8)
        for source, pins in sorted(targets.items()):
            if len(pins) <= limit:
                for path in pins:
                    patch["rewire"].append({"pin": path, "source": reference(source), "why": f"split of {entry['root']}"})
                continue
            for index, group in enumerate(groups_by_place(pins, places, limit)):
                name = f"{source[5:]}_b{index}"
                patch["cells"].append({"name": name, "master": "sg13g2_buf_2", "output_pin": "X",
                                       "inputs": {"A": reference(source)}, "near": group})
                for path in group:
                    patch["rewire"].append({"pin": path, "source": f"cell:{name}", "why": f"split of {entry['root']}"})
            log(f"split of {entry['root']}: {len(pins)} loads of {source} through "
                f"{-(-len(pins) // limit)} buffers")
        log(f"split of {entry['root']} ({root}): {moved[False]} loads to {entry['source']}, "
            f"{moved[True]} to {entry.get('inverted', 'none')}")
        if entry.get("loads") is not None and moved[False] + moved[True] != entry["loads"]:
            raise PlanError(f"split of {entry['root']} moved {moved[False] + moved[True]} loads, "
                            f"the plan expects {entry['loads']}")

    for group in plan.get("rewire_group", []):
        count = 0
        pattern = re.compile(group["pins"])
        for path in sorted(resolver.pins):
            if pattern.fullmatch(path):
                patch["rewire"].append({"pin": path, "source": reference(group["source"]),
                                        "why": group.get("why", "")})
                count += 1
        if count != group["count"]:
            raise PlanError(f"rewire group {group['pins']} matched {count} pins, the plan expects {group['count']}")
        log(f"rewire group {group['pins']}: {count} pins to {group['source']}")
    return patch


# PROOFS

def prove_sound(gold, gold_points, gate, gate_points, points, folder, tag):
    """The quick proof assumes every other compare point equal, so it is run again without the
    points it left open until none is added. Returns the points left open."""
    open_points = set()
    remaining = list(points)
    round_number = 0
    while remaining:
        unproved = derive.prove(gold, [(point, gold_points[point], False) for point in remaining],
                                gate, [(point, gate_points[point], False) for point in remaining],
                                folder, f"{tag}_{round_number}")
        if not unproved:
            break
        open_points |= unproved
        remaining = [point for point in remaining if point not in unproved]
        round_number += 1
    return open_points


def prove_exact(gold, gate, pairs, folder, tag):
    """A complete SAT proof for each point that the quick proof left open. Returns (differ, undecided)."""
    import subprocess
    differ = {}
    undecided = []
    for index, (point, gold_net, gate_net) in enumerate(pairs):
        name = f"{tag}_{index}"
        _, gold_variables, _ = gold.cone([gold_net])
        _, gate_variables, _ = gate.cone([gate_net])
        inputs = sorted(gold_variables | gate_variables)
        model = os.path.join(folder, f"{name}.v")
        with open(model, "w") as handle:
            derive.write_model(gold, "gold", [("point", gold_net, False)], inputs, "gold.", handle)
            derive.write_model(gate, "gate", [("point", gate_net, False)], inputs, "gate.", handle)
        script = (f"read_verilog {model}; miter -equiv -flatten -make_outputs gold gate miter; "
                  f"hierarchy -top miter; sat -prove trigger 0 -show-inputs -timeout 120 miter")
        result = subprocess.run(["yosys", "-q", "-l", os.path.join(folder, f"{name}.log"), "-p", script],
                                stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
        with open(os.path.join(folder, f"{name}.log")) as handle:
            text = handle.read()
        if "SAT proof finished - no model found: SUCCESS" in text or "QED" in text:
            continue
        if "model found: FAIL" in text or "SAT proof finished - model found" in text:
            differ[point] = os.path.join(folder, f"{name}.log")
        else:
            undecided.append(point)
    log(f"proof {tag}: {len(pairs) - len(differ) - len(undecided)} of {len(pairs)} proved by SAT, "
        f"{len(differ)} differ, {len(undecided)} undecided")
    return differ, undecided


def touched_nets(patched, patch, layout_netlist):
    nets = set()
    names = {cell["name"] for cell in patch["cells"]}
    for name, master, pins in patched.netlist.instances:
        if name in names:
            for nets_of_pin in pins.values():
                nets.update(nets_of_pin)
    for change in patch["reconnect"]:
        nets.add(change["net"])
    for name in patch.get("release", []):
        nets.update(net for nets_of_pin in instance_table(layout_netlist)[name][1].values() for net in nets_of_pin)
    instances = instance_table(patched.netlist)
    for change in patch.get("rewire", []):
        instance, pin = change["pin"].rsplit("/", 1)
        nets.update(instances[instance][1][pin])
    return nets


def prior_layout_names(arguments, base_netlist, revised_netlist, layout_netlist, plan_text):
    """Names in the layout for registers that an earlier revision made from spare flops, and for
    registers whose synthesized name differs from the layout's only in the cell suffix."""
    with open(arguments.prior_patch) as handle:
        prior_registers = json.load(handle)["registers"]
    spares = {}
    with open(arguments.prior_spares) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 8 and fields[0].startswith("spare_"):
                spares[fields[7]] = fields[0]
    names = {}
    for cell, register in prior_registers.items():
        if cell not in spares:
            raise PlanError(f"earlier revision flop {cell} has no spare in {arguments.prior_spares}")
        names[register.split("$_")[0]] = spares[cell]
    layout_registers = defaultdict(list)
    layout_all = set()
    for name, _, _ in layout_netlist.instances:
        layout_all.add(name)
        if "$_" in name and "DFF" in name:
            layout_registers[name.split("$_")[0]].append(name)
    new_registers = {cell["register"] for cell in plan_text["cells"] if cell["master"] == SPARE_FLOP}
    renames = {}
    for netlist in (base_netlist, revised_netlist):
        for name, _, _ in netlist.instances:
            if "$_" not in name or "DFF" not in name or name in layout_all or name in new_registers:
                continue
            stem = name.split("$_")[0]
            if stem in names:
                renames[name] = names[stem]
            elif len(layout_registers.get(stem, [])) == 1:
                renames[name] = layout_registers[stem][0]
            else:
                raise PlanError(f"register {name} has {len(layout_registers.get(stem, []))} namesakes in the layout")
    return renames


def plan(arguments):
    started = time.time()
    work = arguments.work
    proofs = os.path.join(work, "proofs")
    os.makedirs(proofs, exist_ok=True)
    library = derive.Library(arguments.liberty, arguments.box_liberty)
    with open(arguments.plan) as handle:
        plan_text = json.load(handle)

    base_netlist = derive.Netlist(arguments.release)
    revised_netlist = derive.Netlist(arguments.revised)
    layout_netlist = derive.Netlist(arguments.layout)
    if arguments.prior_patch:
        layout_names = prior_layout_names(arguments, base_netlist, revised_netlist, layout_netlist, plan_text)
        base_netlist = rename_registers(base_netlist, layout_names)
        revised_netlist = rename_registers(revised_netlist, layout_names)
        log(f"{len(layout_names)} registers take their names in the layout")

    # Registers that lost their reset keep their names in the layout, and new registers are
    # named after the patch flops that make them.
    base_names = {name for name, _, _ in base_netlist.instances}
    renames = {}
    for name, master, _ in revised_netlist.instances:
        if name in base_names or not re.search(r"\$_S?DFF", name):
            continue
        kept = re.sub(r"\$_DFF(E?)_P_$", r"$_DFF\1_PP0_", name)
        kept_enable = re.sub(r"\$_DFFE_PP_$", r"$_DFFE_PP0P_", name)
        for candidate in (kept, kept_enable):
            if candidate != name and candidate in base_names:
                renames[name] = candidate
    new_registers = {cell["register"]: cell["name"] for cell in plan_text["cells"] if cell["master"] == SPARE_FLOP}
    for name, _, _ in revised_netlist.instances:
        if re.search(r"\$_S?DFF", name) and name not in base_names and name not in renames:
            if name not in new_registers:
                raise PlanError(f"revised register {name} is neither in the release nor made by the plan")
            renames[name] = new_registers[name]
    for register in new_registers:
        if register not in {name for name, _, _ in revised_netlist.instances}:
            raise PlanError(f"the plan makes register {register}, which the revised netlist lacks")
    log(f"{len(renames)} revised registers renamed: "
        f"{sum(1 for name in renames if name not in new_registers)} without reset, {len(new_registers)} new")

    base = derive.Design(base_netlist, library, "release")
    revised = derive.Design(rename_registers(revised_netlist, renames), library, "revised")
    layout = derive.Design(layout_netlist, library, "layout")
    log(f"read {len(base.logic)}, {len(revised.logic)} and {len(layout.logic)} logic cells "
        f"({time.time() - started:.0f} s)")

    # Points of new registers are compared with the patch only.
    new_points = sorted(point for point in revised.points if point.rsplit("/", 1)[0] in new_registers.values())
    base_points = set(base.points)
    missing = sorted(set(revised.points) - base_points - set(new_points))
    if missing or base_points - set(revised.points):
        raise PlanError(f"compare points differ: revised only {missing[:5]}, "
                        f"release only {sorted(base_points - set(revised.points))[:5]}")
    trimmed = derive.Design.__new__(derive.Design)
    trimmed.__dict__.update(revised.__dict__)
    trimmed.points = {point: net for point, net in revised.points.items() if point in base_points}
    # A point that simulation does not tell apart and the proof does not decide is taken as changed,
    # so it must then be proved equal to the revised netlist on the patched layout.
    base.simulate(arguments.seed, arguments.patterns)
    trimmed.simulate(arguments.seed, arguments.patterns)
    points = sorted(base_points)
    differ = {point for point in points
              if base.values[base.points[point]] != trimmed.values[trimmed.points[point]]}
    alike = [point for point in points if point not in differ]
    unproved = prove_sound(base, base.points, trimmed, trimmed.points, alike, proofs, "release_vs_revised")
    shown, undecided = prove_exact(base, trimmed, [(point, base.points[point], trimmed.points[point])
                                                   for point in sorted(unproved)], proofs, "release_vs_revised_sat")
    changed = sorted(differ | set(shown) | set(undecided)) + new_points
    log(f"{len(points)} compare points, {len(changed)} changed or new")

    patch = resolve_plan(plan_text, layout, library, read_places(arguments.places))
    patched_netlist = edit_netlist(layout_netlist, patch)
    patched = derive.Design(patched_netlist, library, "patched")
    log(f"patch: {len(patch['cells'])} cells, {len(patch['reconnect'])} reconnections, "
        f"{len(patch['rewire'])} rewired pins")

    # The kit's cells allow a fanout of 8, and the patch must not pass it on any net it touches.
    crowded = sorted((net, len(patched.loads[net])) for net in touched_nets(patched, patch, layout_netlist)
                     if len(patched.loads[net]) > arguments.fanout and patched.driver[net][0] != "const")
    if crowded:
        raise PlanError(f"{len(crowded)} nets of the patch have more than {arguments.fanout} loads: {crowded[:5]}")

    # Every changed point must equal the revised netlist. Every other point that a touched net
    # reaches must still equal the release layout.
    reached = set()
    for net in touched_nets(patched, patch, layout_netlist):
        reached |= reached_points(patched, net)
    for point in changed:
        if point not in patched.points:
            raise PlanError(f"changed point {point} is missing in the patched layout")
    # The new flops' scan pins stay on their ties, so they are compared with nothing.
    unchanged = sorted(point for point in reached if point not in set(changed) and point in layout.points)
    loose = sorted(point for point in reached if point not in set(changed) and point not in layout.points)
    if any(not point.rsplit("/", 1)[1] in ("SCD", "SCE") for point in loose):
        raise PlanError(f"the patch reaches points the layout lacks: {loose[:5]}")
    unproved = prove_sound(revised, revised.points, patched, patched.points, changed, proofs, "changed_points")
    kept = prove_sound(layout, layout.points, patched, patched.points, unchanged, proofs, "kept_points")
    unproved_differ, unproved_open = prove_exact(revised, patched, [(point, revised.points[point], patched.points[point])
                                                                     for point in sorted(unproved)], proofs, "changed_sat")
    kept_differ, kept_open = prove_exact(layout, patched, [(point, layout.points[point], patched.points[point])
                                                           for point in sorted(kept)], proofs, "kept_sat")
    unproved = sorted(set(unproved_differ) | set(unproved_open))
    kept = sorted(set(kept_differ) | set(kept_open))
    report = {"changed": changed, "unchanged_reached": len(unchanged), "not_proved": unproved,
              "counterexamples": {**unproved_differ, **kept_differ}, "disturbed": kept, "renames": renames}
    with open(os.path.join(work, "proof.json"), "w") as handle:
        json.dump(report, handle, indent=2)
        handle.write("\n")
    if unproved or kept:
        raise PlanError(f"{len(unproved)} changed points not proved, for example {sorted(unproved)[:6]}; "
                        f"{len(kept)} other points disturbed, for example {sorted(kept)[:6]}")
    log(f"proved: {len(changed)} changed points equal the revised netlist, {len(unchanged)} other points "
        f"reached by the patch equal the release layout")

    counts = defaultdict(int)
    for cell in patch["cells"]:
        counts[cell["master"]] += 1
    patch["changed_points"] = changed
    with open(os.path.join(work, "patch.json"), "w") as handle:
        json.dump(patch, handle, indent=2)
        handle.write("\n")
    log(f"wrote {work}/patch.json: " + ", ".join(f"{counts[master]} {SPARE_KINDS[master]}"
                                                 for master in SPARE_KINDS if counts[master])
        + f" ({time.time() - started:.0f} s)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--places", required=True)
    parser.add_argument("--fanout", type=int, default=8)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--box-liberty", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--prior-patch", help="patch.json of the revision that made the layout")
    parser.add_argument("--prior-spares", help="spare use report of the revision that made the layout")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    try:
        plan(arguments)
    except (PlanError, derive.DeriveError) as error:
        print(f"plan: FAIL: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
