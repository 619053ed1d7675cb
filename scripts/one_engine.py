#!/usr/bin/env python3
"""Top-level bench with one FFT engine"""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LATENCY_LIMIT = 7000
LOSSLESS_STALL = 1200
LOSSY_STALL = 3200
RUN_SECONDS = 600

ERROR_LINE = re.compile(r"\berror\b", re.I)
CHECK_COUNT = re.compile(r"^(\d+) errors in (\d+) checks$", re.M)
LATENCY = re.compile(r"^FIGURE decision_latency_cycles (\S+)$", re.M)


def file_list(design, out):
    """Write the simulator's file list for the one-engine build and return it with any missing inputs."""
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
    sources = [kit / "primitives.v", kit / "sky130_fd_sc_hd.v"]
    sources += [ROOT / path for path in design["files"]]
    sources += sorted((ROOT / "tb" / "models").glob("*.sv"))
    sources += [ROOT / path for path in design["bench"]["files"]]
    includes = [ROOT / path for path in design.get("inc", []) + design["bench"].get("inc", [])]

    lines = ["-DFUNCTIONAL", "-DUNIT_DELAY="]
    lines += [f"-D{name}={value}" for name, value in design_defines(design).items()]
    lines += [f"+incdir+{path}" for path in includes]
    lines += [str(path) for path in sources]
    path = out / "one_engine.f"
    path.write_text("\n".join(lines) + "\n")
    missing = [str(source) for source in sources if not source.is_file()]
    return path, missing


def design_defines(design):
    """Defines of the design and of its bench, the bench's last."""
    defines = dict(design.get("defines") or {})
    defines.update(design["bench"].get("defines") or {})
    return defines


def judge(name, text, status, limit):
    """Return the verdict, the latency figure or an empty string, and the reasons for a failure."""
    reasons = []
    if status != 0:
        reasons.append(f"the simulator exited with {status}")
    verdicts = re.findall(r"^BENCH (PASS|FAIL)$", text, re.M)
    if not verdicts:
        reasons.append("no BENCH line")
    elif verdicts[-1] != "PASS" or "FAIL" in verdicts:
        reasons.append("BENCH FAIL")
    errors = [line.strip() for line in text.splitlines() if ERROR_LINE.search(line)]
    if errors:
        reasons.append(f"{len(errors)} error lines, first: {errors[0]}")
    counts = CHECK_COUNT.findall(text)
    if not counts:
        reasons.append("no count of errors and checks")
    elif int(counts[-1][0]) != 0 or int(counts[-1][1]) == 0:
        reasons.append(f"{counts[-1][0]} errors in {counts[-1][1]} checks")

    # Only the workload run measures the latency
    latency = ""
    if name == "workload":
        figures = LATENCY.findall(text)
        if not figures:
            reasons.append("no FIGURE decision_latency_cycles")
        elif not figures[-1].isdigit():
            reasons.append(f"FIGURE decision_latency_cycles {figures[-1]} is not a number")
        else:
            latency = figures[-1]
            if int(latency) > limit:
                reasons.append(f"latency {latency} core cycles over the limit of {limit}")
    return ("pass" if not reasons else "FAIL"), latency, reasons


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/one_engine", help="work folder")
    parser.add_argument("--design", default="design_one_engine.json",
                        help="design description of the one-engine derivative, with the bench's runs")
    parser.add_argument("--limit", type=int, default=LATENCY_LIMIT,
                        help="decision latency limit in core cycles (default %(default)s)")
    parser.add_argument("--only", nargs="*", help="run only these runs")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    out = Path(arguments.build).resolve()
    out.mkdir(parents=True, exist_ok=True)
    summary = out / "summary.txt"
    summary.unlink(missing_ok=True)

    # Read the runs from the design description
    try:
        design = json.loads(Path(arguments.design).read_text())
        plusargs = design["bench"]["plusargs"]
        top = design["bench"]["top"]
    except (OSError, ValueError, KeyError) as problem:
        print(f"one_engine: cannot read the runs from {arguments.design}: {problem}", flush=True)
        print("0 passed, 1 failed", flush=True)
        return 1
    engines = str(design_defines(design).get("PENNON_FFT_ENGINES", ""))
    if engines != "1":
        print(f"one_engine: {arguments.design} does not define PENNON_FFT_ENGINES as 1 "
              f"({engines or 'not defined'})", flush=True)
        print("0 passed, 1 failed", flush=True)
        return 1
    runs = [(argument.split("=", 1)[1], [argument]) for argument in plusargs]
    runs.append((f"backpressure_{LOSSLESS_STALL}", ["+test=backpressure", f"+stall_edges={LOSSLESS_STALL}"]))
    runs.append((f"backpressure_{LOSSY_STALL}", ["+test=backpressure", f"+stall_edges={LOSSY_STALL}"]))
    if arguments.only:
        unknown = sorted(set(arguments.only) - {name for name, _ in runs})
        if unknown:
            print(f"one_engine: no run named {', '.join(unknown)}", flush=True)
            print("0 passed, 1 failed", flush=True)
            return 1
        runs = [run for run in runs if run[0] in arguments.only]

    # Build the file list
    sources, missing = file_list(design, out)
    if missing:
        print(f"one_engine: missing {', '.join(missing)}", flush=True)
        print("0 passed, 1 failed", flush=True)
        return 1
    simulator = ROOT / "tools" / "simulate.sh"
    print(f"one_engine: {len(runs)} runs of {top} with one FFT engine, file list {sources}", flush=True)

    # Run each case in turn
    rows = []
    for number, (name, run_plusargs) in enumerate(runs, 1):
        log = out / f"{name}.log"
        start = time.monotonic()
        try:
            with open(log, "w") as handle:
                status = subprocess.run([str(simulator), top, str(sources), *run_plusargs], cwd=ROOT,
                                        stdout=handle, stderr=subprocess.STDOUT, timeout=RUN_SECONDS).returncode
            text = log.read_text(errors="replace")
            result, latency, reasons = judge(name, text, status, arguments.limit)
        except subprocess.TimeoutExpired:
            result, latency, reasons = "FAIL", "", [f"timed out after {RUN_SECONDS} s"]
        seconds = time.monotonic() - start
        rows.append((name, result, latency, seconds))
        detail = f", latency {latency}" if latency else ""
        print(f"[{number}/{len(runs)}] {name}: {result}{detail} ({seconds:.1f} s)", flush=True)
        for reason in reasons:
            print(f"    {reason} (see {log})", flush=True)

    # Summary table
    table = [f"{'run':<20} {'result':<6} {'latency':>8} {'seconds':>8}"]
    table += [f"{name:<20} {result:<6} {latency or '-':>8} {seconds:>8.1f}" for name, result, latency, seconds in rows]
    passed = sum(1 for row in rows if row[1] == "pass")
    table.append(f"{passed} passed, {len(rows) - passed} failed")
    summary.write_text("\n".join(table) + "\n")
    print("\n".join(table), flush=True)
    return 0 if rows and passed == len(rows) else 1


if __name__ == "__main__":
    sys.exit(main())
