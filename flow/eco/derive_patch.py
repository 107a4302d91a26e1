#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict

SPARE_KINDS = {
    "sg13g2_nand2_1": "NAND2",
    "sg13g2_nor2_1": "NOR2",
    "sg13g2_inv_2": "INV",
    "sg13g2_mux2_1": "MUX2",
    "sg13g2_a21oi_1": "A21OI",
    "sg13g2_buf_2": "BUF",
}
SPARE_BUFFER = "sg13g2_buf_2"
SUPPORT_LIMIT = 8


class DeriveError(Exception):
    pass


def log(message):
    print(f"derive: {message}", flush=True)


# LIBERTY

class LibraryCell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False

    @property
    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


GROUP_RE = re.compile(r'^\s*(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
ATTRIBUTE_RE = re.compile(r'^\s*(direction|function)\s*:\s*"?([^";]*)"?\s*;')
SEQUENTIAL_RE = re.compile(r'^\s*(ff|latch|statetable)\s*\(|clock_gating_integrated_cell|^\s*clock\s*:\s*true')


def read_liberty(path):
    cells = {}
    depth = 0
    cell = None
    cell_depth = None
    pin = None
    pin_depth = None
    with open(path) as handle:
        for line in handle:
            group = GROUP_RE.match(line)
            if group:
                kind, name = group.groups()
                if kind == "cell":
                    cell = cells.setdefault(name, LibraryCell(name))
                    cell_depth = depth
                elif cell is not None and pin is None:
                    pin = name
                    pin_depth = depth
            elif cell is not None:
                if SEQUENTIAL_RE.search(line):
                    cell.sequential = True
                attribute = ATTRIBUTE_RE.match(line)
                if attribute and pin is not None and depth == pin_depth + 1:
                    key, value = attribute.groups()
                    if key == "direction":
                        cell.directions[pin] = value.strip()
                    else:
                        cell.functions[pin] = value.strip()
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


# CELL FUNCTIONS

FUNCTION_TOKEN_RE = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[()!'*&+|^])")


def parse_function(text):
    tokens = FUNCTION_TOKEN_RE.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise DeriveError(f"cannot read cell function '{text}'")
    tokens.append(None)
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        token = tokens[index[0]]
        index[0] += 1
        return token

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise DeriveError(f"unbalanced cell function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise DeriveError(f"cannot read cell function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("(", "!", "0", "1") or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if peek() is not None:
        raise DeriveError(f"cannot read cell function '{text}'")
    return tree


def python_expression(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M ^ {python_expression(tree[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_expression(tree[1], names)} {operator} {python_expression(tree[2], names)})"


def verilog_expression(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "1'b1" if tree[1] else "1'b0"
    if kind == "not":
        return f"~({verilog_expression(tree[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(tree[1], names)} {operator} {verilog_expression(tree[2], names)})"


class Library:
    def __init__(self, function_paths, box_paths):
        self.cells = {}
        for path in function_paths:
            self.cells.update(read_liberty(path))
        self.boxes = {}
        for path in box_paths:
            self.boxes.update(read_liberty(path))
        self.trees = {}
        self.evaluators = {}

    def is_logic(self, master):
        cell = self.cells.get(master)
        return cell is not None and not cell.sequential and all(pin in cell.functions for pin in cell.outputs)

    def tree(self, master, pin):
        key = (master, pin)
        if key not in self.trees:
            self.trees[key] = parse_function(self.cells[master].functions[pin])
        return self.trees[key]

    def evaluator(self, master):
        if master not in self.evaluators:
            cell = self.cells[master]
            inputs = cell.inputs
            names = {pin: f"v[{position}]" for position, pin in enumerate(inputs)}
            body = ", ".join(python_expression(self.tree(master, pin), names) for pin in cell.outputs)
            self.evaluators[master] = (inputs, cell.outputs, eval(f"lambda v, M: ({body},)"))
        return self.evaluators[master]

    def is_buffer(self, master):
        if not self.is_logic(master):
            return False
        cell = self.cells[master]
        return len(cell.inputs) == 1 and len(cell.outputs) == 1 and self.tree(master, cell.outputs[0]) == ("var", cell.inputs[0])


# NETLIST

VERILOG_TOKEN_RE = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bdhBDH][0-9a-fA-F_xzXZ]+|\d+)|(\S)")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.assigns = []
        self.ranges = {}
        self.module = None
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?m)^\s*//.*$", " ", text)
        tokens = []
        for escaped, word, number, symbol in VERILOG_TOKEN_RE.findall(text):
            if escaped:
                tokens.append(("id", escaped))
            elif word:
                tokens.append(("id", word))
            elif number:
                tokens.append(("num", number))
            else:
                tokens.append(("sym", symbol))
        self.tokens = tokens
        self.position = 0
        while self.position < len(tokens):
            kind, value = self.take()
            if kind == "id" and value == "module":
                self.module = self.take()[1]
                self.skip_to(";")
            elif kind == "id" and value in ("input", "output", "inout", "wire"):
                self.declaration(value)
            elif kind == "id" and value == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                self.assigns.append((left, right))
            elif kind == "id" and value == "endmodule":
                break
            elif kind == "id":
                self.instance(value)
        del self.tokens

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expect(self, symbol):
        token = self.take()
        if token[1] != symbol:
            raise DeriveError(f"{self.path}: expected '{symbol}' near {token[1]}")

    def skip_to(self, symbol):
        while self.take()[1] != symbol:
            pass

    def declaration(self, kind):
        width = None
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take()[1])
            self.expect(":")
            low = int(self.take()[1])
            self.expect("]")
            width = (high, low)
        while True:
            name = self.take()[1]
            bits = [name] if width is None else [f"{name}[{index}]" for index in bit_range(*width)]
            if width is not None:
                self.ranges[name] = width
            if kind == "input":
                self.inputs.extend(bits)
            elif kind == "output":
                self.outputs.extend(bits)
            elif kind == "inout":
                self.outputs.extend(bits)
            if self.take()[1] == ";":
                break

    def expression(self):
        kind, value = self.take()
        if value == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                token = self.take()
                if token[1] == "}":
                    return bits
        if kind == "num":
            constant = value.split("'")[-1][1:].replace("_", "")
            return [f"1'b{int(constant, 16 if value.lower().count('h') else 2) & 1}"]
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take()[1])
                self.expect("]")
                return [f"{value}[{index}]" for index in bit_range(high, low)]
            self.expect("]")
            return [f"{value}[{high}]"]
        if value in self.ranges:
            return [f"{value}[{index}]" for index in bit_range(*self.ranges[value])]
        return [value]

    def instance(self, master):
        name = self.take()[1]
        if name == "#":
            raise DeriveError(f"{self.path}: parameters on {master} are not read")
        self.expect("(")
        pins = {}
        while True:
            token = self.take()
            if token[1] == ")":
                break
            if token[1] == ",":
                continue
            if token[1] != ".":
                raise DeriveError(f"{self.path}: {name} has positional connections")
            pin = self.take()[1]
            self.expect("(")
            if self.peek()[1] == ")":
                self.take()
                continue
            pins[pin] = self.expression()
            self.expect(")")
        self.expect(";")
        self.instances.append((name, master, pins))


def bit_range(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


def pin_bits(pin, nets):
    if len(nets) == 1:
        return [(pin, nets[0])]
    return [(f"{pin}[{len(nets) - 1 - position}]", net) for position, net in enumerate(nets)]


# DESIGN MODEL

class Design:
    """Combinational model of a netlist between its cut points."""

    def __init__(self, netlist, library, name):
        self.name = name
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.logic = {}
        self.loads = defaultdict(list)
        self.points = {}
        self.variables = {}
        self.masters = {}
        boxes = []
        for port in netlist.inputs:
            self.driver[port] = ("free", port)
        for net in ("1'b0", "1'b1"):
            self.driver[net] = ("const", int(net[-1]))
        for name, master, pins in netlist.instances:
            self.masters[name] = master
            if library.is_logic(master):
                cell = library.cells[master]
                inputs = {}
                outputs = {}
                for pin, nets in pins.items():
                    if pin in cell.functions:
                        outputs[pin] = nets[0]
                    elif pin in cell.inputs:
                        inputs[pin] = nets[0]
                    else:
                        raise DeriveError(f"{netlist.path}: {name} ({master}) has no pin {pin}")
                missing = [pin for pin in cell.inputs if pin not in inputs]
                if missing and outputs:
                    raise DeriveError(f"{netlist.path}: {name} ({master}) leaves {', '.join(missing)} open")
                self.logic[name] = (master, inputs, outputs)
                for pin, net in outputs.items():
                    self.claim(net, ("cell", name, pin))
                for pin, net in inputs.items():
                    self.loads[net].append((name, pin))
            else:
                boxes.append((name, master, pins))
        for name, master, pins in boxes:
            cell = library.cells.get(master) or library.boxes.get(master)
            for pin, nets in pins.items():
                direction = cell.directions.get(pin) if cell else None
                for bit, net in pin_bits(pin, nets):
                    point = f"{name}/{bit}"
                    if direction == "output" or (direction is None and net not in self.driver):
                        self.claim(net, ("free", point))
                    else:
                        self.points[point] = net
                        self.loads[net].append((name, bit))
        for port in netlist.outputs:
            self.points[f"port:{port}"] = port
        for net in list(self.loads) + list(self.points.values()):
            if net not in self.driver:
                self.driver[net] = ("free", f"open:{net}")
        for net, source in self.driver.items():
            if source[0] == "free":
                self.variables[source[1]] = net
        self.order = self.topological_order()

    def claim(self, net, source):
        if net in self.driver and self.driver[net][0] != "free":
            raise DeriveError(f"{self.netlist.path}: net {net} has two drivers")
        if net in self.driver and source[0] == "free":
            return
        self.driver[net] = source

    def topological_order(self):
        order = []
        state = {}
        for root in self.logic:
            if root in state:
                continue
            stack = [(root, iter(self.logic[root][1].values()))]
            state[root] = 1
            while stack:
                name, inputs = stack[-1]
                for net in inputs:
                    source = self.driver.get(net)
                    if source and source[0] == "cell":
                        upstream = source[1]
                        if state.get(upstream) == 1:
                            raise DeriveError(f"{self.netlist.path}: combinational loop through {upstream}")
                        if upstream not in state:
                            state[upstream] = 1
                            stack.append((upstream, iter(self.logic[upstream][1].values())))
                            break
                else:
                    state[name] = 2
                    order.append(name)
                    stack.pop()
        return order

    def cone(self, nets):
        cells = set()
        variables = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.driver[net]
            if source[0] == "free":
                variables.add(source[1])
            elif source[0] == "cell":
                cells.add(source[1])
                stack.extend(self.logic[source[1]][1].values())
        return cells, variables, seen

    def simulate(self, seed, width):
        mask = (1 << width) - 1
        values = {}
        for net, source in self.driver.items():
            if source[0] == "free":
                values[net] = random.Random(f"{seed}:{source[1]}").getrandbits(width)
            elif source[0] == "const":
                values[net] = mask if source[1] else 0
        for name in self.order:
            master, inputs, outputs = self.logic[name]
            pins, output_pins, function = self.library.evaluator(master)
            results = function([values[inputs[pin]] for pin in pins], mask)
            for pin, result in zip(output_pins, results):
                if pin in outputs:
                    values[outputs[pin]] = result
        self.values = values
        self.mask = mask
        return values


# PROOFS

def quote(name):
    return "\\" + name + " "


def write_model(design, module, outputs, inputs, prefix, handle):
    """outputs: list of (port, net, invert)."""
    cells, _, nets = design.cone([net for _, net, _ in outputs])
    wire = {}
    for net in nets:
        source = design.driver[net]
        if source[0] == "free":
            wire[net] = quote(source[1])
        elif source[0] == "const":
            wire[net] = f"1'b{source[1]}"
        else:
            wire[net] = quote(prefix + net)
    ports = [quote(name) for name in inputs] + [quote(port) for port, _, _ in outputs]
    handle.write(f"module {module}({', '.join(ports)});\n")
    for name in inputs:
        handle.write(f"  input {quote(name)};\n")
    for port, _, _ in outputs:
        handle.write(f"  output {quote(port)};\n")
    for net in sorted(nets):
        if design.driver[net][0] == "cell":
            handle.write(f"  wire {wire[net]};\n")
    for name in sorted(cells):
        master, pins, output_pins = design.logic[name]
        names = {pin: wire[net] for pin, net in pins.items()}
        for pin, net in output_pins.items():
            if net in nets:
                expression = verilog_expression(design.library.tree(master, pin), names)
                handle.write(f"  assign {wire[net]} = {expression};\n")
    for port, net, invert in outputs:
        handle.write(f"  assign {quote(port)} = {'~' if invert else ''}{wire[net]};\n")
    handle.write("endmodule\n")


def prove(gold, gold_outputs, gate, gate_outputs, folder, tag):
    """Returns the set of outputs that are not proved equal."""
    if not gold_outputs:
        return set()
    os.makedirs(folder, exist_ok=True)
    _, gold_variables, _ = gold.cone([net for _, net, _ in gold_outputs])
    _, gate_variables, _ = gate.cone([net for _, net, _ in gate_outputs])
    inputs = sorted(gold_variables | gate_variables)
    model = os.path.join(folder, f"{tag}.v")
    with open(model, "w") as handle:
        write_model(gold, "gold", gold_outputs, inputs, "gold.", handle)
        write_model(gate, "gate", gate_outputs, inputs, "gate.", handle)
    status = os.path.join(folder, f"{tag}_status.txt")
    script = (f"read_verilog {model}; equiv_make gold gate equiv; hierarchy -top equiv; "
              f"equiv_simple; tee -q -o {status} equiv_status")
    started = time.time()
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(folder, f"{tag}.log"), "-p", script],
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        raise DeriveError(f"proof {tag} did not run: {result.stderr.strip()[-400:]}")
    with open(status) as handle:
        text = handle.read()
    total = re.search(r"Found (\d+) \$equiv cells", text)
    if not total or int(total.group(1)) != len(gold_outputs):
        raise DeriveError(f"proof {tag}: {total.group(1) if total else 'no'} compare points of {len(gold_outputs)}")
    unproved = set()
    for match in re.finditer(r"Unproven \$equiv \S+: (\\?\S+)_gold ", text):
        unproved.add(match.group(1).lstrip("\\"))
    log(f"proof {tag}: {len(gold_outputs) - len(unproved)} of {len(gold_outputs)} proved "
        f"({time.time() - started:.1f} s)")
    return unproved


# CHANGED CONES

def compare_netlists(release, revised, folder, seed, width):
    release_points = set(release.points)
    revised_points = set(revised.points)
    if release_points != revised_points:
        only_release = sorted(release_points - revised_points)[:5]
        only_revised = sorted(revised_points - release_points)[:5]
        raise DeriveError(f"compare points differ: release only {only_release}, revised only {only_revised}")
    release.simulate(seed, width)
    revised.simulate(seed, width)
    points = sorted(release_points)
    differ = [point for point in points
              if release.values[release.points[point]] != revised.values[revised.points[point]]]
    alike = sorted(set(points) - set(differ))
    unproved = prove(release, [(point, release.points[point], False) for point in alike],
                     revised, [(point, revised.points[point], False) for point in alike],
                     folder, "release_vs_revised")
    if unproved:
        raise DeriveError(f"{len(unproved)} compare points undecided (not proved equal, and no difference "
                          f"in simulation), for example {sorted(unproved)[:5]}")
    return points, differ


# PATCH POINT

def patch_point(layout, register):
    net = layout.points.get(f"{register}/D")
    if net is None:
        raise DeriveError(f"layout has no register {register}")
    chain = [net]
    while True:
        source = layout.driver[net]
        if source[0] != "cell" or not layout.library.is_buffer(layout.logic[source[1]][0]):
            break
        upstream = layout.logic[source[1]][1][layout.library.cells[layout.logic[source[1]][0]].inputs[0]]
        if len(layout.loads[upstream]) != 1:
            break
        net = upstream
        chain.append(net)
    for link in chain:
        for load, pin in layout.loads[link]:
            allowed = (load == register and pin == "D") or (
                load in layout.logic and layout.logic[load][2] and set(layout.logic[load][2].values()) & set(chain))
            if not allowed:
                raise DeriveError(f"patch net {link} of {register} also feeds {load}/{pin}")
    return chain


# SUPPORT SELECTION

def bad_pairs(classes, target):
    total = 0
    for group in classes:
        ones = (group & target).bit_count()
        total += ones * (group.bit_count() - ones)
    return total


def split(classes, value, mask):
    result = []
    for group in classes:
        for part in (group & value, group & (value ^ mask)):
            if part:
                result.append(part)
    return result


def choose_support(target, start, pool, mask):
    chosen = list(start)
    classes = [mask]
    for divisor in chosen:
        classes = split(classes, divisor["value"], mask)
    current = bad_pairs(classes, target)
    while current and len(chosen) < SUPPORT_LIMIT:
        best = None
        for divisor in pool:
            if divisor in chosen:
                continue
            score = bad_pairs(split(classes, divisor["value"], mask), target)
            key = (score, divisor["rank"], divisor["name"])
            if score < current and (best is None or key < best[0]):
                best = (key, divisor)
        if best is None:
            return None
        chosen.append(best[1])
        classes = split(classes, best[1]["value"], mask)
        current = best[0][0]
    return chosen if current == 0 else None


def polarity_variants(support, layout, signatures, outside, forbidden, matched, mask):
    """The support as chosen, and with each net that has a complement in the layout swapped for it."""
    swaps = []
    for position, divisor in enumerate(support):
        if divisor["rank"] < 0:
            continue
        found = [net for net in signatures.get(divisor["value"] ^ mask, [])
                 if net not in forbidden and not outside.get(net, True)]
        if found:
            net = min(found, key=lambda name: (name not in matched, len(name), name))
            why = (f"equals revised net {matched[net][0]}" + (" (complement)" if matched[net][1] else "")
                   if net in matched else f"complement of {divisor['name']}")
            swaps.append((position, {"name": net, "value": divisor["value"] ^ mask, "rank": divisor["rank"],
                                     "why": why, "ref": f"net:{net}", "near": near_pin(layout, net)}))
    swaps = swaps[:4]
    for choice in range(1 << len(swaps)):
        variant = list(support)
        for bit, (position, entry) in enumerate(swaps):
            if choice >> bit & 1:
                variant[position] = entry
        yield variant, f"p{choice}"


def truth_table(target, support, mask, width):
    table = {}
    for position in range(width):
        key = tuple((divisor["value"] >> position) & 1 for divisor in support)
        table.setdefault(key, (target >> position) & 1)
    return table


# MAPPING

def map_function(table, support, fill, command, liberty, folder, tag):
    os.makedirs(folder, exist_ok=True)
    names = [f"x{position}" for position in range(len(support))]
    terms = []
    for position in range(1 << len(support)):
        key = tuple((position >> (len(support) - 1 - bit)) & 1 for bit in range(len(support)))
        value = table.get(key)
        if value is None:
            value = fill(key)
        if value:
            terms.append(" & ".join(name if bit else f"~{name}" for name, bit in zip(names, key)) or "1'b1")
    source = os.path.join(folder, f"{tag}.v")
    with open(source, "w") as handle:
        handle.write(f"module {tag}({', '.join(names)}, y);\n")
        for name in names:
            handle.write(f"  input {name};\n")
        handle.write("  output y;\n")
        expression = " | ".join(f"({term})" for term in terms) or "1'b0"
        handle.write(f"  assign y = {expression};\n")
        handle.write("endmodule\n")
    mapped = os.path.join(folder, f"{tag}_mapped.v")
    words = shlex.split(command) + [liberty, source, tag, mapped] + sorted(SPARE_KINDS)
    with open(os.path.join(folder, f"{tag}_map.log"), "w") as handle:
        result = subprocess.run(words, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise DeriveError(f"mapping of {tag} failed, see {folder}/{tag}_map.log")
    netlist = Netlist(mapped)
    cells = []
    for name, master, pins in netlist.instances:
        if master not in SPARE_KINDS:
            raise DeriveError(f"mapping of {tag} used {master}")
        cells.append((name, master, {pin: nets[0] for pin, nets in pins.items()}))
    aliases = {left[0]: right[0] for left, right in netlist.assigns}
    output = aliases.get("y", "y")
    if output in names:
        cells.append(("buffer", SPARE_BUFFER, {"A": output, "X": "y"}))
        output = "y"
    if output.startswith("1'b"):
        raise DeriveError(f"{tag} maps to a constant")
    return cells, output, dict(zip(names, support))


# PATCH

def build_patch(register, chain, layout, cells, output, inputs, start_index):
    """Turns a mapped netlist into patch cells; returns (cells, reconnect)."""
    library = layout.library
    driven = {}
    for name, master, pins in cells:
        for pin in library.cells[master].outputs:
            driven[pins[pin]] = name
    names = {}
    for name, _, _ in cells:
        names[name] = f"eco_{start_index + len(names)}"
    old_driver = layout.driver[chain[-1]]
    records = []
    for name, master, pins in cells:
        record = {"name": names[name], "master": master, "output_pin": library.cells[master].outputs[0],
                  "inputs": {}, "near": []}
        for pin in library.cells[master].inputs:
            net = pins[pin]
            if net in driven:
                record["inputs"][pin] = f"cell:{names[driven[net]]}"
                continue
            divisor = inputs[net]
            record["inputs"][pin] = divisor["ref"]
            record["near"].append(divisor["near"])
        if pins[record["output_pin"]] == output:
            record["near"].insert(0, f"{register}/D")
            root = names[name]
        record["near"] = sorted(set(record["near"]), key=record["near"].index)
        records.append(record)
    reconnect = {"net": chain[-1], "old_driver": f"{old_driver[1]}/{old_driver[2]}", "new_driver": f"cell:{root}"}
    return records, reconnect


def apply_patch(netlist, patch):
    """Returns a netlist copy with the patch cells in place, as the layout step will make it."""
    copy = Netlist.__new__(Netlist)
    copy.__dict__.update(netlist.__dict__)
    instances = {name: (master, {pin: list(nets) for pin, nets in pins.items()})
                 for name, master, pins in netlist.instances}
    order = [name for name, _, _ in netlist.instances]
    separated = {}
    for index, change in enumerate(patch["reconnect"]):
        driver, pin = change["old_driver"].rsplit("/", 1)
        if instances[driver][1].get(pin) != [change["net"]]:
            raise DeriveError(f"{change['old_driver']} does not drive {change['net']}")
        separated[change["old_driver"]] = f"eco_net_{index}"
        instances[driver][1][pin] = [f"eco_net_{index}"]
    new_driver = {change["new_driver"][5:]: change["net"] for change in patch["reconnect"]}

    def resolve(reference):
        kind, _, name = reference.partition(":")
        if kind == "cell":
            return new_driver.get(name, f"eco_out.{name}")
        if kind == "pin":
            if name not in separated:
                instance, pin = name.rsplit("/", 1)
                return instances[instance][1][pin][0]
            return separated[name]
        if kind == "net":
            if name in new_driver.values():
                raise DeriveError(f"patch reads the reconnected net {name}")
            return name
        raise DeriveError(f"patch input {reference} is not understood")

    for cell in patch["cells"]:
        if cell["master"] not in SPARE_KINDS:
            raise DeriveError(f"patch cell {cell['name']} is a {cell['master']}")
        pins = {pin: [resolve(reference)] for pin, reference in cell["inputs"].items()}
        pins[cell["output_pin"]] = [resolve(f"cell:{cell['name']}")]
        instances[cell["name"]] = (cell["master"], pins)
        order.append(cell["name"])
    copy.instances = [(name, instances[name][0], instances[name][1]) for name in order]
    return copy


# REPORT

def write_report(path, summary):
    lines = ["Metal-only patch derivation", ""]
    lines.append(f"release netlist   {summary['release']}")
    lines.append(f"revised netlist   {summary['revised']}")
    lines.append(f"layout netlist    {summary['layout']}")
    lines.append(f"patterns          {summary['patterns']}")
    lines.append("")
    lines.append("Compare points")
    lines.append(f"  {summary['points']} points, {summary['points'] - len(summary['changed'])} proved equal, "
                 f"{len(summary['changed'])} changed")
    for point in summary["changed"]:
        lines.append(f"  changed  {point}")
    for register in summary["registers"]:
        lines.append("")
        lines.append(f"Register {register['name']}")
        lines.append(f"  patch net        {register['patch_net']} (driver {register['old_driver']})")
        if len(register["chain"]) > 1:
            lines.append(f"  kept in path     {' -> '.join(register['chain'][::-1][1:])}")
        lines.append(f"  revised cone     {register['cone_cells']} cells, {register['cone_inputs']} cut points")
        lines.append(f"  matched nets     {register['matched']} of the cone's nets proved equal or complementary in the layout")
        lines.append("  reused nets")
        for divisor in register["support"]:
            lines.append(f"    {divisor['ref']:<60} {divisor['why']}")
        lines.append("  new cells")
        for cell in register["cells"]:
            inputs = ", ".join(f"{pin}={reference}" for pin, reference in cell["inputs"].items())
            lines.append(f"    {cell['name']:<8} {cell['master']:<16} {inputs}")
        lines.append(f"  proof            {register['proof']}")
    lines.append("")
    lines.append("Cells by kind")
    for master, kind in SPARE_KINDS.items():
        lines.append(f"  {kind:<6} {master:<16} {summary['counts'].get(master, 0)}")
    lines.append(f"  total                   {sum(summary['counts'].values())}")
    lines.append("")
    lines.append("Run time")
    for step, seconds in summary["times"]:
        lines.append(f"  {step:<24} {seconds:7.1f} s")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# MAIN

def derive(arguments):
    times = []
    clock = [time.time()]

    def lap(step):
        now = time.time()
        times.append((step, now - clock[0]))
        clock[0] = now

    work = arguments.work
    proofs = os.path.join(work, "proofs")
    os.makedirs(proofs, exist_ok=True)
    library = Library(arguments.liberty, arguments.box_liberty)
    release = Design(Netlist(arguments.release), library, "release")
    revised = Design(Netlist(arguments.revised), library, "revised")
    layout_netlist = Netlist(arguments.layout)
    layout = Design(layout_netlist, library, "layout")
    log(f"read {len(release.logic)}, {len(revised.logic)} and {len(layout.logic)} logic cells")
    lap("read netlists")

    points, changed = compare_netlists(release, revised, proofs, arguments.seed, arguments.patterns)
    log(f"{len(points)} compare points, {len(changed)} changed: {', '.join(changed)}")
    if not changed:
        raise DeriveError("the revised netlist equals the release netlist, so there is nothing to patch")
    registers = []
    for point in changed:
        register, _, pin = point.rpartition("/")
        if pin != "D" or layout.masters.get(register, "").find("dfr") < 0:
            raise DeriveError(f"changed point {point} is not a register's data input")
        registers.append(register)
    lap("compare release")

    layout.simulate(arguments.seed, arguments.patterns)
    mask = layout.mask
    width = arguments.patterns
    for register in registers:
        release_net = release.points[f"{register}/D"]
        if release.values[release_net] != layout.values[layout.points[f"{register}/D"]]:
            raise DeriveError(f"layout and release differ at {register}/D")
    old_ok = prove(release, [(f"{r}/D", release.points[f"{r}/D"], False) for r in registers],
                   layout, [(f"{r}/D", layout.points[f"{r}/D"], False) for r in registers], proofs, "release_vs_layout")
    if old_ok:
        raise DeriveError(f"layout differs from the release at {sorted(old_ok)}")
    lap("check layout")

    signatures = defaultdict(list)
    for net, value in layout.values.items():
        if layout.driver[net][0] == "const" or net.startswith("spare_"):
            continue
        signatures[value].append(net)
    patch = {"netlist_new": arguments.revised, "layout_netlist": arguments.layout,
             "changed_registers": registers, "cells": [], "reconnect": []}
    summary_registers = []
    forbidden = set()
    chains = {}
    for register in registers:
        chains[register] = patch_point(layout, register)
        forbidden.update(chains[register])

    for register in registers:
        chain = chains[register]
        target_net = revised.points[f"{register}/D"]
        target = revised.values[target_net]
        cells, variables, cone_nets = revised.cone([target_net])
        missing = [variable for variable in variables if variable not in layout.variables]
        if missing:
            raise DeriveError(f"cut points of {register} are missing in the layout: {missing[:5]}")

        # matches of the revised cone in the layout
        candidates = []
        for net in sorted(cone_nets):
            value = revised.values[net]
            for invert, key in ((False, value), (True, value ^ mask)):
                found = [candidate for candidate in signatures.get(key, []) if candidate not in forbidden]
                if found:
                    best = min(found, key=lambda name: (layout.driver[name][0] != "free", len(name), name))
                    candidates.append((net, best, invert))
        unproved = prove(revised, [(f"m{index}", net, invert) for index, (net, _, invert) in enumerate(candidates)],
                         layout, [(f"m{index}", match, False) for index, (_, match, _) in enumerate(candidates)],
                         proofs, f"match_{len(summary_registers)}")
        matched = {}
        for index, (net, match, invert) in enumerate(candidates):
            if f"m{index}" not in unproved:
                matched.setdefault(match, (net, invert))
        lap(f"match register {len(summary_registers) + 1}")

        # nets of the layout over the revised cone's cut points
        outside = {}
        for net, source in layout.driver.items():
            if source[0] == "free":
                outside[net] = source[1] not in variables
            elif source[0] == "const":
                outside[net] = False
        for name in layout.order:
            _, inputs, outputs = layout.logic[name]
            flag = any(outside.get(net, True) for net in inputs.values())
            for net in outputs.values():
                outside[net] = flag

        old = chain[-1]
        old_source = layout.driver[old]
        pool = {}
        for net, flag in outside.items():
            if flag or net in forbidden or net.startswith("spare_") or layout.driver[net][0] == "const":
                continue
            value = layout.values[net]
            if value in (0, mask):
                continue
            if net in matched:
                rank, why = 0, f"equals revised net {matched[net][0]}" + (" (complement)" if matched[net][1] else "")
            elif layout.driver[net][0] == "free":
                rank, why = 1, "cut point " + layout.driver[net][1]
            else:
                rank, why = 2, "layout net on the cone's cut points"
            key = min(value, value ^ mask)
            entry = {"name": net, "value": value, "rank": rank, "why": why, "ref": f"net:{net}",
                     "near": near_pin(layout, net)}
            if key not in pool or (rank, len(net), net) < (pool[key]["rank"], len(pool[key]["name"]), pool[key]["name"]):
                pool[key] = entry
        pool = sorted(pool.values(), key=lambda entry: (entry["rank"], entry["name"]))
        old_divisor = {"name": old, "value": layout.values[old], "rank": -1,
                       "why": "old next state of the register", "ref": f"pin:{old_source[1]}/{old_source[2]}",
                       "near": f"{old_source[1]}/{old_source[2]}"}
        log(f"{register}: cone of {len(cells)} cells on {len(variables)} cut points, "
            f"{len(matched)} layout nets matched, {len(pool)} divisors")

        options = []
        for start in ([old_divisor], []):
            support = choose_support(target, start, pool, mask)
            if support is None:
                continue
            for variant, label in polarity_variants(support, layout, signatures, outside, forbidden, matched, mask):
                table = truth_table(target, variant, mask, width)
                fills = {"zero": lambda key: 0, "one": lambda key: 1}
                if start:
                    fills["old"] = lambda key: key[0]
                for fill_name, fill in fills.items():
                    tag = f"patch_{len(summary_registers)}_{'old' if start else 'new'}_{label}_{fill_name}"
                    mapped = map_function(table, variant, fill, arguments.map_command, arguments.liberty[0],
                                          os.path.join(work, "map"), tag)
                    options.append((len(mapped[0]), 0 if start else 1, tag, variant, mapped))
        if not options:
            raise DeriveError(f"{register}: no support of at most {SUPPORT_LIMIT} layout nets found")
        options.sort(key=lambda option: option[:3])
        lap(f"map register {len(summary_registers) + 1}")

        chosen = None
        for count, _, tag, support, (mapped_cells, output, inputs) in options:
            records, reconnect = build_patch(register, chain, layout, mapped_cells, output, inputs,
                                             len(patch["cells"]))
            trial = {"cells": records, "reconnect": [reconnect]}
            patched = Design(apply_patch(layout_netlist, trial), library, "patched")
            unproved = prove(revised, [(f"{register}/D", target_net, False)],
                             patched, [(f"{register}/D", patched.points[f"{register}/D"], False)],
                             proofs, tag)
            if not unproved:
                chosen = (records, reconnect, support, tag)
                break
            log(f"{register}: {tag} not proved, next option")
        if chosen is None:
            raise DeriveError(f"{register}: no patch option was proved")
        records, reconnect, support, tag = chosen
        patch["cells"].extend(records)
        patch["reconnect"].append(reconnect)
        summary_registers.append({
            "name": register, "patch_net": chain[-1], "old_driver": reconnect["old_driver"], "chain": chain,
            "cone_cells": len(cells), "cone_inputs": len(variables), "matched": len(matched),
            "support": support, "cells": records, "proof": f"proved ({tag})"})
        lap(f"prove register {len(summary_registers)}")

    patched = Design(apply_patch(layout_netlist, patch), library, "patched")
    unproved = prove(revised, [(f"{r}/D", revised.points[f"{r}/D"], False) for r in registers],
                     patched, [(f"{r}/D", patched.points[f"{r}/D"], False) for r in registers],
                     proofs, "patched_layout")
    if unproved:
        raise DeriveError(f"patched layout not proved at {sorted(unproved)}")
    for entry in summary_registers:
        entry["proof"] = "proved, alone and with the whole patch"
    lap("prove whole patch")

    counts = defaultdict(int)
    for cell in patch["cells"]:
        counts[cell["master"]] += 1
    with open(os.path.join(work, "patch.json"), "w") as handle:
        json.dump(patch, handle, indent=2)
        handle.write("\n")
    write_report(os.path.join(work, "report.txt"), {
        "release": arguments.release, "revised": arguments.revised, "layout": arguments.layout,
        "patterns": arguments.patterns, "points": len(points), "changed": changed,
        "registers": summary_registers, "counts": counts, "times": times})
    log(f"wrote {work}/patch.json: {len(patch['cells'])} cells, "
        + ", ".join(f"{counts[master]} {kind}" for master, kind in SPARE_KINDS.items() if counts[master]))


def verify(arguments):
    library = Library(arguments.liberty, arguments.box_liberty)
    with open(arguments.verify) as handle:
        patch = json.load(handle)
    revised = Design(Netlist(arguments.revised), library, "revised")
    layout_netlist = Netlist(arguments.layout)
    layout = Design(layout_netlist, library, "layout")
    patched = Design(apply_patch(layout_netlist, patch), library, "patched")
    registers = patch["changed_registers"]
    unproved = prove(revised, [(f"{r}/D", revised.points[f"{r}/D"], False) for r in registers],
                     patched, [(f"{r}/D", patched.points[f"{r}/D"], False) for r in registers],
                     os.path.join(arguments.work, "proofs"), "verify")
    if unproved:
        raise DeriveError(f"patch not proved at {sorted(unproved)}")
    log(f"{arguments.verify}: every changed register proved")


def near_pin(layout, net):
    source = layout.driver[net]
    if source[0] == "cell":
        return f"{source[1]}/{source[2]}"
    return source[1] if "/" in source[1] else net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--box-liberty", action="append", default=[])
    parser.add_argument("--map-command", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--verify")
    arguments = parser.parse_args()
    try:
        if arguments.verify:
            verify(arguments)
        else:
            derive(arguments)
    except DeriveError as error:
        print(f"derive: FAIL: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
