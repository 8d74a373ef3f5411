#!/usr/bin/env python3
"""Four-state Icarus run of magpie_l2 with tb/four_state: no control output is X or Z after reset.

Exit 0 when the run passes, 1 when it finds an unknown output or its traffic stalls, 2 when it cannot run.
"""

import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

BENCH_TOP = "magpie_l2_four_state_tb"
BENCH_DIR = Path("tb/four_state")
RUN_SECONDS = 300


class CannotRun(Exception):
    pass


def tool(name):
    path = shutil.which(name)
    if path is None:
        raise CannotRun(f"{name} is not on PATH")
    return path


def sources(out, patch, design_file):
    design = json.load(open(design_file))
    files = [Path(name) for name in design["files"]]
    missing = [str(name) for name in files if not name.is_file()]
    if missing:
        raise CannotRun(f"missing RTL {missing}")
    if patch is None:
        return files

    # A bad input is applied to a copy, never to rtl/
    copy = out / "patched"
    shutil.rmtree(copy, ignore_errors=True)
    for name in files:
        (copy / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(name, copy / name)
    applied = subprocess.run(["patch", "-p1", "-d", str(copy), "-i", str(patch.resolve())],
                             capture_output=True, text=True)
    print(applied.stdout.strip())
    if applied.returncode != 0:
        raise CannotRun(f"{patch} does not apply: {applied.stderr.strip()}")
    return [copy / name for name in files]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--patch", type=Path)
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    iverilog = tool("iverilog")
    vvp = tool("vvp")
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    libraries = [kit / "primitives.v", kit / "sky130_fd_sc_hd.v"]
    for library in libraries:
        if not library.is_file():
            raise CannotRun(f"missing cell models {library}")
    bench = sorted(BENCH_DIR.glob("*.sv"))
    if not any(path.stem == BENCH_TOP for path in bench):
        raise CannotRun(f"missing {BENCH_DIR / BENCH_TOP}.sv")

    # Compile
    # The bench and SRAM stand-ins come first, so their timescale also covers the RTL.
    image = args.out / "four_state.vvp"
    image.unlink(missing_ok=True)
    command = [iverilog, "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", BENCH_TOP, "-o", str(image)]
    command += [str(path) for path in bench + sources(args.out, args.patch, args.design)]
    for library in libraries:
        command += ["-l", str(library)]
    compiled = subprocess.run(command, capture_output=True, text=True)
    (args.out / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0 or not image.is_file():
        errors = [line for line in compiled.stderr.splitlines() if "sorry: constant selects" not in line]
        print("\n".join(errors[-20:]))
        raise CannotRun(f"iverilog exited with {compiled.returncode}, see {args.out / 'compile.log'}")

    # Simulate
    try:
        run = subprocess.run([vvp, "-n", str(image)], capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"vvp ran past {RUN_SECONDS} s")
    (args.out / "four_state.log").write_text(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if line.startswith("FOUR-STATE")]
    print("\n".join(lines))
    if run.returncode != 0:
        raise CannotRun(f"vvp exited with {run.returncode}, see {args.out / 'four_state.log'}")
    if not lines or lines[-1] not in ("FOUR-STATE PASS", "FOUR-STATE FAIL"):
        raise CannotRun(f"the run gave no verdict, see {args.out / 'four_state.log'}")
    if lines[-1] == "FOUR-STATE PASS" and not any("FAIL" in line or "UNKNOWN" in line for line in lines):
        return 0
    return 1


if __name__ == "__main__":
    try:
        status = main()
    except CannotRun as error:
        print(f"FAIL four_state could not run: {error}")
        status = 2
    sys.exit(status)
