#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "verilog"
CELL_MODELS = [KIT / "sg13g2_udp.v", KIT / "sg13g2_stdcell.v"]
SOURCES = [
    *CELL_MODELS,
    ROOT / "rtl" / "clock_gate.sv",
    ROOT / "rtl" / "synchronizer.sv",
    ROOT / "rtl" / "fifo_pointer.sv",
    ROOT / "tests" / "unit" / "fifo_pointer_tb.sv",
]
DEPTHS = range(2, 9)


# The kit's cell models are not lint-clean, so -Wall is kept for the design and the testbench only
def lint_waivers(build_dir):
    path = build_dir / "cell_models.vlt"
    lines = ["`verilator_config"]
    for model in CELL_MODELS:
        lines += [f'lint_off -file "{model}"', f'lint_off -rule SPECIFYIGN -file "{model}"']
    path.write_text("\n".join(lines) + "\n")
    return path


def run_depth(depth, build_dir, seed):
    model_dir = build_dir / f"depth{depth}"
    compile_command = [
        # The assertions read the asynchronous resets as plain conditions, which -Wall reports
        "verilator", "--binary", "--timing", "--assert", "-Wall", "-Wno-SYNCASYNCNET",
        "--timescale", "1ns/1ps", "-j", "4", str(lint_waivers(build_dir)),
        "--top-module", "fifo_pointer_tb", f"-GDEPTH={depth}",
        "-Mdir", str(model_dir),
        *[str(source) for source in SOURCES],
    ]
    result = subprocess.run(compile_command, capture_output=True, text=True)
    if result.returncode != 0:
        return f"build failed:\n{result.stdout}{result.stderr}"

    run_command = [str(model_dir / "Vfifo_pointer_tb"), f"+verilator+seed+{seed}"]
    result = subprocess.run(run_command, capture_output=True, text=True, timeout=300)
    output = result.stdout + result.stderr
    if result.returncode != 0 or f"fifo_pointer_tb DEPTH={depth}: PASS" not in output:
        return f"simulation failed (exit {result.returncode}):\n{output}"
    return None


def main():
    parser = argparse.ArgumentParser(description="FIFO pointer unit test at every legal depth")
    parser.add_argument("--build-dir", type=Path, default=ROOT / "build" / "unit" / "fifo_pointer")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        print("FAIL: verilator not found")
        return 1
    missing = [source for source in SOURCES if not source.is_file()]
    if missing:
        print("FAIL: missing " + ", ".join(str(source) for source in missing))
        return 1

    args.build_dir.mkdir(parents=True, exist_ok=True)
    failures = 0
    for depth in DEPTHS:
        problem = run_depth(depth, args.build_dir, args.seed)
        if problem is None:
            print(f"DEPTH={depth} PASS")
        else:
            failures += 1
            print(f"DEPTH={depth} FAIL: {problem}")

    print(f"{len(DEPTHS) - failures} of {len(DEPTHS)} depths passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
