#!/usr/bin/env python3
"""Receiver control unit test"""

import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELLS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref",
                     "sky130_fd_sc_hd", "verilog")

RTL = ["rtl/receiver_control.sv",
       "rtl/clock_gate.sv"]
BENCH = "tb/unit/receiver_control_tb.sv"
TOP = "receiver_control_tb"
TESTS = ["states", "timeout", "fe_reset", "disable", "finish"]


def run(command, log):
    print("$ " + " ".join(command), flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as handle:
            sys.stdout.write(handle.read()[-4000:])
    return result.returncode == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "unit", "control"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("tests", nargs="*", default=TESTS)
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    cell_models = ["-DFUNCTIONAL", "-DUNIT_DELAY=", "-v", os.path.join(CELLS, "primitives.v"),
                   "-v", os.path.join(CELLS, "sky130_fd_sc_hd.v")]

    # Lint the units
    print("lint", flush=True)
    lint_ok = run(["verilator", "--lint-only", "-Wall", "-Wno-DECLFILENAME", "-Wno-TIMESCALEMOD",
                   "--top-module", "receiver_control", *RTL, *cell_models],
                  os.path.join(build, "lint.log"))

    # Build the bench
    print("building the bench", flush=True)
    objects = os.path.join(build, "obj")
    if not run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                "--top-module", TOP, "-Mdir", objects, "-o", TOP, BENCH, *RTL, *cell_models],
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
            result = subprocess.run([os.path.join(objects, TOP), f"+test={test}",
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


if __name__ == "__main__":
    sys.exit(main())
