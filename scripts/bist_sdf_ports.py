#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# The SRAM Liberty models give no arc from a BIST clock to the data outputs, so the timer's SDF
# has none, and the simulation model keeps its 1.0 ns placeholder for a BIST read. The BIST port
# reads the same array as the functional port, so each functional clock-to-output arc is copied
# to the BIST clock of its port.
ARC = re.compile(r"^(\s*)\(IOPATH ([AB])_CLK (\2_DOUT\[\d+\]) (.*)$")


def add_bist_arcs(text):
    lines = text.splitlines(keepends=True)
    out = []
    macros = 0
    added = 0
    in_sram = False
    for line in lines:
        if "(CELLTYPE" in line:
            in_sram = '"RM_IHPSG13_' in line
            macros += in_sram
        if in_sram and "_BIST_CLK" in line and "IOPATH" in line:
            raise ValueError("the SDF already holds an arc from a BIST clock")
        out.append(line)
        match = ARC.match(line) if in_sram else None
        if match:
            indent, port, pin, delays = match.groups()
            out.append(f"{indent}(IOPATH {port}_BIST_CLK {pin} {delays}\n")
            added += 1
    if macros == 0 or added == 0:
        raise ValueError(f"{macros} SRAM cells and {added} clock-to-output arcs in the SDF")
    return "".join(out), macros, added


def main():
    parser = argparse.ArgumentParser(description="Give the SRAM BIST clocks their port's clock-to-output arcs")
    parser.add_argument("--input", type=Path, required=True)
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()
    try:
        text, macros, added = add_bist_arcs(arguments.input.read_text())
    except (OSError, ValueError) as error:
        print(f"bist_sdf_ports: FAIL {error}")
        return 1
    arguments.output.write_text(text)
    print(f"bist_sdf_ports: {added} arcs added to the BIST clocks of {macros} SRAM cells in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
