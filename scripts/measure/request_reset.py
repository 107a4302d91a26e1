#!/usr/bin/env python3
"""Every flop that decides a connection memory write must clear from the request reset, the flop that
follows the CLK domain's reset at a CLK edge, and none from the domain's asynchronous reset."""
import argparse
import re
import sys
from collections import defaultdict

PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate|inv)")
INVERTING = re.compile(r"^sg13g2_inv")
OUTPUTS = {"X", "Y", "Q", "GCLK", "Q_N"}

# The wrapper registers and gate enable that decide whether a word is written and with what. The
# address and MEN registers also carry reads, and the read request (the engine, the applied transmit
# enables and the receive writer's handshake that paces it) keeps the domain reset, since a read
# never changes a word.
WRITE_POINTS = re.compile(r"u_connection_memory\.g_macro\[\d\]\.u_macro\.(wen_q|bist_q|data_q\[\d+\]|mask_q\[\d+\])\$\S*$")
WRITE_GATE = re.compile(r"u_connection_memory\.g_macro\[\d\]\.u_macro\.u_write_gate\.u_cell$")
SHARED_POINTS = re.compile(r"u_connection_memory\.g_macro\[\d\]\.u_macro\.(men_q|addr_q\[\d+\])\$\S*$")
READ_SIDE = re.compile(r"^u_core\.u_tx_engine\.|^u_core\.u_registers\.tx_enable\[|^u_core\.u_rx_writer\.write_done\$")


def fail(message):
    print(f"request_reset: FAIL {message}")
    sys.exit(1)


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    cells = {}
    for master, name, body in re.findall(r"\n\s*(sg13g2_\w+|RM_\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        fail(f"no cell instance read from {path}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    options = parser.parse_args()
    cells = read_netlist(options.netlist)

    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = (name, pin)

    def is_flop(master):
        return "dfrbp" in master or master.startswith("sg13g2_sdf") or master.startswith("sg13g2_dfrbp")

    def root(net):
        """First driver above buffers, delay cells and inverters, with the number of inversions."""
        flips = 0
        seen = set()
        while net in driver and net not in seen:
            seen.add(net)
            name, _ = driver[net]
            master, pins = cells[name]
            if not PASS_THROUGH.match(master):
                return name, flips
            flips += 1 if INVERTING.match(master) else 0
            net = pins["A"]
        return net, flips

    # RESET ROOTS
    # The request reset is a root of RESET_B pins whose inputs, a few gates back, hold a flop that
    # copies the root of another reset tree (the gate adds test_mode). That other tree is the CLK
    # domain's asynchronous reset.
    reset_roots = defaultdict(list)
    for name, (master, pins) in cells.items():
        if is_flop(master) and "RESET_B" in pins:
            reset_roots[root(pins["RESET_B"])[0]].append(name)

    def copying_flop(source, depth=0):
        if source not in cells or depth > 3:
            return None
        master, pins = cells[source]
        if is_flop(master):
            copied = root(pins.get("D", ""))[0]
            return (source, copied) if copied in reset_roots and copied != source else None
        for pin, net in pins.items():
            if pin in OUTPUTS:
                continue
            found = copying_flop(root(net)[0], depth + 1)
            if found:
                return found
        return None

    request_roots = {}
    for source in reset_roots:
        found = copying_flop(source)
        if found:
            request_roots[source] = found
    if len(request_roots) != 1:
        fail(f"{len(request_roots)} request reset roots found, expected 1: {sorted(request_roots)[:3]}")
    request_root, (request_flop, domain_root) = next(iter(request_roots.items()))
    print(f"request_reset: request reset flop {request_flop} ({len(reset_roots[request_root])} flops), "
          f"copying the reset of {len(reset_roots[domain_root])} flops from {domain_root}")

    def cone(points):
        found = set()
        seen = set()
        stack = list(points)
        while stack:
            net = stack.pop()
            if net in seen or net not in driver:
                continue
            seen.add(net)
            name, _ = driver[net]
            master, pins = cells[name]
            if is_flop(master) or master.startswith("RM_") or "IOPad" in master:
                found.add(name)
                continue
            stack.extend(net_in for pin, net_in in pins.items() if pin not in OUTPUTS)
        return found

    def classify(flops, tag, read_side):
        counts = defaultdict(int)
        wrong = []
        for name in sorted(flops):
            master, pins = cells[name]
            if "RESET_B" not in pins:
                counts["no reset pin"] += 1
                continue
            source = root(pins["RESET_B"])
            if source[0] == request_root:
                counts["the request reset"] += 1
            elif source[0] not in cells or "tie" in cells[source[0]][0]:
                counts["a constant reset"] += 1
            elif read_side and READ_SIDE.search(name):
                counts["the domain reset, read request"] += 1
            else:
                wrong.append(name)
        for kind, count in sorted(counts.items()):
            print(f"request_reset: {tag}: {count} flops with {kind}")
        if wrong:
            print(f"request_reset: {tag}: {len(wrong)} flops clear from another reset, for example {', '.join(wrong[:4])}")
        return counts, wrong

    # WRITE CONES
    write_points = [pins["D"] for name, (master, pins) in cells.items() if WRITE_POINTS.search(name) and "D" in pins]
    write_points += [pins["GATE"] for name, (master, pins) in cells.items() if WRITE_GATE.search(name)]
    shared_points = [pins["D"] for name, (master, pins) in cells.items() if SHARED_POINTS.search(name) and "D" in pins]
    if len(write_points) != 4 * (2 + 64 + 64 + 1) or len(shared_points) != 4 * (1 + 10):
        fail(f"{len(write_points)} write and {len(shared_points)} address and MEN register inputs found, "
             f"expected {4 * 131} and {4 * 11}")
    write_cone = cone(write_points)
    shared_cone = cone(shared_points) - write_cone
    write_counts, write_wrong = classify(write_cone, "write enable, data and mask", False)
    shared_counts, shared_wrong = classify(shared_cone, "address and MEN only", True)
    if write_wrong or shared_wrong:
        fail("the write request can change between CLK edges as the reset arrives")
    if write_counts["the request reset"] == 0:
        fail("no flop of the write cone is on the request reset")
    print(f"request_reset: PASS {len(write_cone) + len(shared_cone)} flops in the cones, none that decides a write "
          f"on the asynchronous domain reset")


if __name__ == "__main__":
    main()
