#!/usr/bin/env python3
"""Shared runner of the control-path unit benches"""

import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELLS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref",
                     "sky130_fd_sc_hd", "verilog")
CELL_MODELS = ["-DFUNCTIONAL", "-DUNIT_DELAY=", "-v", os.path.join(CELLS, "primitives.v"),
               "-v", os.path.join(CELLS, "sky130_fd_sc_hd.v")]


def run(command, log):
    print("$ " + " ".join(command), flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as handle:
            sys.stdout.write(handle.read()[-4000:])
    return result.returncode == 0


def main(description, name, rtl, bench, top, tests, lints):
    """Lint each unit, build the bench and run each test; lints holds (top, files, with cells)."""
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "unit", name))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("tests", nargs="*", default=tests)
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)

    # Lint the units
    print("lint", flush=True)
    lint_ok = True
    for lint_top, files, with_cells in lints:
        flags = ["-Wno-DECLFILENAME", "-Wno-TIMESCALEMOD", *files, *CELL_MODELS] if with_cells else files
        lint_ok &= run(["verilator", "--lint-only", "-Wall", "--top-module", lint_top, *flags],
                       os.path.join(build, f"lint_{lint_top}.log"))

    # Build the bench
    print("building the bench", flush=True)
    objects = os.path.join(build, "obj")
    if not run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                "--top-module", top, "-Mdir", objects, "-o", top, bench, *rtl, *CELL_MODELS],
               os.path.join(build, "build.log")):
        print(f"0 passed, {len(args.tests) + 1} failed")
        return 1

    # Run each test
    passed = 1 if lint_ok else 0
    failed = 0 if lint_ok else 1
    print(f"[lint] {'passed' if lint_ok else 'failed'}", flush=True)
    for number, test in enumerate(args.tests, 1):
        log = os.path.join(build, f"{test}.log")
        with open(log, "w") as handle:
            result = subprocess.run([os.path.join(objects, top), f"+test={test}",
                                     f"+verilator+seed+{args.seed}"], cwd=build,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=600)
        with open(log) as handle:
            lines = handle.read().splitlines()
        ok = result.returncode == 0 and any(line == f"TEST PASS {test}" for line in lines)
        for line in lines:
            if line.startswith("FAIL") or line.startswith(f"{test}:"):
                print("    " + line)
        print(f"[{number}/{len(args.tests)}] {test} {'passed' if ok else 'failed'}", flush=True)
        if ok:
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1
