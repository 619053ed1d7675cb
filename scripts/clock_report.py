#!/usr/bin/env python3
"""Clock tree figures of the routed layout"""

import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
DOMAINS = ["clk_core", "clk_dec", "clk_fe"]
SCAN_CLOCK = "clk_scan"
SKEW_LIMIT = 0.6
INSERTION_LIMIT = {"clk_core": 3.5, "clk_dec": 3.5, "clk_fe": 3.0, "clk_scan": 3.5}
SRAM_HOLD_NS = 1.0
SRAM_DERATE = 0.95


def parse_group(words):
    """Read a group line: count, midway span and its pins, late span, latest pin and its early arrival."""
    count = int(words[3])
    if count == 0 and len(words) == 4:
        return None
    if count < 1 or len(words) != 12:
        raise ValueError("a group line needs a count, six figures and three pins")
    return {"count": count, "first": float(words[4]), "last": float(words[5]),
            "first_pin": words[6], "last_pin": words[7], "late_first": float(words[8]),
            "late_last": float(words[9]), "late_pin": words[10], "early_at_late": float(words[11])}


def parse_results(text):
    """Collect the result lines of one session, and every result line that does not parse."""
    results = {"domain": {}, "branch": {}, "exchange": {}, "tree": {}, "sram": {}, "path": {},
               "enable": {}, "parasitics": None, "unparsed": []}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] != "result":
            continue
        try:
            kind, name = words[1], words[2]
            if kind == "parasitics" and len(words) == 4:
                results["parasitics"] = (name, words[3])
            elif kind == "enable" and len(words) == 4:
                results["enable"][name] = words[3]
            elif kind in ("domain", "branch", "exchange", "tree"):
                results[kind][name] = parse_group(words)
            elif kind == "path" and len(words) > 4:
                cells = [cell.split(":") for cell in words[4:]]
                if any(len(cell) != 3 for cell in cells):
                    raise ValueError("a path cell needs a name, a master and an arrival")
                for cell in cells:
                    float(cell[2])
                results["path"][name] = {"pin": words[3], "cells": cells}
            elif kind == "sram" and len(words) in (4, 5):
                results["sram"][name] = None
            elif kind == "sram" and len(words) == 9:
                results["sram"][name] = {
                    "count": int(words[3]), "margin": float(words[4]), "pin": words[5],
                    "macro": float(words[6]), "capture": float(words[7]), "hold": float(words[8])}
            else:
                raise ValueError("unknown kind or word count")
        except (IndexError, ValueError) as error:
            results["unparsed"].append(f"{line.strip()} ({error})")
    return results


def judge_domain(corner, clock, domain, check, where):
    """Hold a domain's skew to its limit, and its latest late arrival to the insertion limit."""
    if not domain:
        check(f"{corner} {clock} skew", False, "no register clock pins found")
        check(f"{corner} {clock} insertion", False, "no register clock pins found")
        return
    skew = domain["last"] - domain["first"]
    check(f"{corner} {clock} skew", skew <= SKEW_LIMIT,
          f"{skew:.3f} ns over {domain['count']} sinks{where}, {domain['first_pin']} to {domain['last_pin']}, "
          f"limit {SKEW_LIMIT}")
    check(f"{corner} {clock} insertion", domain["late_last"] <= INSERTION_LIMIT[clock],
          f"late {domain['late_first']:.3f} to {domain['late_last']:.3f} ns, limit {INSERTION_LIMIT[clock]}, "
          f"latest {domain['late_pin']}, early {domain['early_at_late']:.3f} ns there")


def judge_scan(corner, found, check):
    """Judge the scan clock over every tree in shift, and show its latest path."""
    for tree in ("core", "dec", "fe"):
        group = found["tree"].get(tree)
        if group:
            print(f"clock_report: {corner} shift: {tree} tree: {group['count']} sinks, "
                  f"late {group['late_first']:.3f} to {group['late_last']:.3f} ns", flush=True)
        else:
            check(f"{corner} {SCAN_CLOCK} {tree} tree", False, "no sinks behind its root mux")
    for kind in ("latest", "earliest"):
        path = found["path"].get(kind)
        if not path or any(master == "none" for _, master, _ in path["cells"]):
            check(f"{corner} {SCAN_CLOCK} {kind} path", False, "the path back to the port was not found")
            continue
        cells = ", ".join(f"{master.replace('sky130_fd_sc_hd__', '')} {float(value):.3f}"
                          for _, master, value in path["cells"][1:])
        print(f"clock_report: {corner} shift: {kind} sink {path['pin']}: {cells}", flush=True)
    judge_domain(corner, SCAN_CLOCK, found["domain"].get(SCAN_CLOCK), check, " in every tree")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/flow/final/pennon_ofdm.def",
                        help="routed DEF")
    parser.add_argument("--corner", action="append", choices=CORNERS,
                        help="corner to measure (repeat; default every corner)")
    parser.add_argument("--spef", default="build/signoff/pennon_ofdm/parasitics/{corner}.spef",
                        help="extracted parasitics for each corner")
    parser.add_argument("--estimate", action="store_true",
                        help="estimate parasitics from the placement where the SPEF is missing")
    parser.add_argument("--sdc", action="append", help="functional constraints")
    parser.add_argument("--shift-sdc", action="append", help="scan shift constraints")
    parser.add_argument("--mode", action="append", choices=["func", "shift"],
                        help="mode to measure (repeat; default both)")
    parser.add_argument("--extra-sdc", action="append", default=[],
                        help="constraints read after the others, for fault runs")
    parser.add_argument("--root-gates", default="u_clk_rst.u_gate_*", help="root clock gate instances")
    parser.add_argument("--out", default="build/measure/clock", help="folder for the session logs")
    parser.add_argument("--from-logs", help="judge the session logs in this folder instead of timing the layout")
    arguments = parser.parse_args()

    os.chdir(ROOT)
    corners = arguments.corner or CORNERS
    modes = arguments.mode or ["func", "shift"]
    mode_sdc = {"func": arguments.sdc or ["constraints/pennon_ofdm_func.sdc"],
                "shift": arguments.shift_sdc or ["constraints/pennon_ofdm_shift.sdc"]}
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
    platform = flow_home / "platforms" / "sky130hd"
    timer = os.environ.get("OPENROAD_EXE") or "openroad"
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    results = []

    def check(name, passed, detail):
        results.append(passed)
        print(f"clock_report: {name}: {'pass' if passed else 'FAIL'} ({detail})", flush=True)

    if not arguments.from_logs and not shutil.which(timer):
        check("timer", False, f"{timer} not found")
        print("0 passed, 1 failed")
        return 1
    if not arguments.from_logs and not Path(arguments.def_file).is_file():
        check("layout", False, f"{arguments.def_file} not found")
        print("0 passed, 1 failed")
        return 1

    lefs = [platform / "lef" / "sky130_fd_sc_hd.tlef", platform / "lef" / "sky130_fd_sc_hd_merged.lef"]
    lefs += [kit / "sky130_sram_macros" / "lef" / f"{macro}.lef" for macro in MACROS]

    def session(corner, mode):
        """Run one timing session and return its results, or None where it failed."""
        # The SRAMs have a typical view only, so it stands in at every corner
        libraries = [kit / "sky130_fd_sc_hd" / "lib" / f"sky130_fd_sc_hd__{corner}.lib"]
        libraries += [kit / "sky130_sram_macros" / "lib" / f"{macro}_TT_1p8V_25C.lib" for macro in MACROS]
        spef = Path(arguments.spef.format(corner=corner))
        if not arguments.from_logs and not spef.is_file() and not arguments.estimate:
            check(f"{corner} {mode} parasitics", False, f"{spef} not found (--estimate times the placement instead)")
            return None
        environment = dict(os.environ,
                           CLOCK_DEF=str(Path(arguments.def_file).resolve()),
                           CLOCK_LEFS=" ".join(str(path) for path in lefs),
                           CLOCK_LIBS=" ".join(str(path) for path in libraries),
                           CLOCK_SDC=" ".join(str(Path(path).resolve()) for path in mode_sdc[mode]),
                           CLOCK_EXTRA_SDC=" ".join(str(Path(path).resolve()) for path in arguments.extra_sdc),
                           CLOCK_SPEF=str(spef.resolve()) if spef.is_file() else "",
                           CLOCK_RC=str(platform / "setRC.tcl"),
                           CLOCK_ROOT_GATES=arguments.root_gates,
                           CLOCK_MODE=mode)
        if not arguments.extra_sdc:
            del environment["CLOCK_EXTRA_SDC"]

        name = f"{corner}.log" if mode == "func" else f"{corner}_{mode}.log"
        if arguments.from_logs:
            log = Path(arguments.from_logs) / name
            print(f"clock_report: {corner} {mode}: reading {log}", flush=True)
            if not log.is_file():
                check(f"{corner} {mode} session", False, f"{log} not found")
                return None
            status = 0
        else:
            print(f"clock_report: {corner} {mode}: timing {arguments.def_file}", flush=True)
            log = out / name
            command = [timer, "-exit", "-no_init", str(ROOT / "scripts" / "clock_report.tcl")]
            with open(log, "w") as handle:
                status = subprocess.run(command, env=environment, stdout=handle,
                                        stderr=subprocess.STDOUT).returncode
        text = log.read_text(errors="replace")
        if status != 0 or "clock_report: done" not in text:
            tail = [line for line in text.splitlines() if line.strip()][-3:]
            check(f"{corner} {mode} session", False, f"exit {status}, see {log}: {' / '.join(tail)}")
            return None
        found = parse_results(text)
        for line in found["unparsed"]:
            check(f"{corner} {mode} result line", False, f"does not parse: {line}")

        # Fail a session that names no parasitics, since its figures cannot be placed
        if not found["parasitics"]:
            check(f"{corner} {mode} parasitics", False, f"no parasitics line in {log}")
        elif found["parasitics"][0] == "spef":
            print(f"clock_report: {corner} {mode}: parasitics from {found['parasitics'][1]}", flush=True)
        else:
            print(f"clock_report: {corner} {mode}: no SPEF at {spef}, parasitics estimated from placement "
                  f"with the platform RC, so the figures are estimates", flush=True)
        return found

    for corner in corners:
        if "shift" in modes:
            found = session(corner, "shift")
            if found:
                judge_scan(corner, found, check)
        if "func" not in modes:
            continue
        found = session(corner, "func")
        if not found:
            continue

        # Show the core branches, and fail a gate that clocks nothing
        for name, master in sorted(found["enable"].items()):
            print(f"clock_report: {corner}: {name} ({master.replace('sky130_fd_sc_hd__', '')}) "
                  f"takes no clock, enable logic", flush=True)
        gates = [name for name in found["branch"] if name != "always_on"]
        if not gates:
            check(f"{corner} root gates", False, f"no clocked cell matches {arguments.root_gates}")
        for name, branch in sorted(found["branch"].items()):
            if branch:
                print(f"clock_report: {corner}: branch {name}: {branch['count']} sinks, "
                      f"late {branch['late_first']:.3f} to {branch['late_last']:.3f} ns", flush=True)
            else:
                check(f"{corner} branch {name}", False, "clk_core reaches the cell but no sink behind it")

        # Judge skew and insertion delay in each domain
        for clock in DOMAINS:
            judge_domain(corner, clock, found["domain"].get(clock), check, "")

        # Judge the registers that cross between clk_core and clk_dec
        exchange = found["exchange"].get("clk_core_clk_dec")
        if exchange:
            skew = exchange["last"] - exchange["first"]
            check(f"{corner} clk_core to clk_dec skew", skew <= SKEW_LIMIT,
                  f"{skew:.3f} ns over {exchange['count']} registers, {exchange['first_pin']} to "
                  f"{exchange['last_pin']}, limit {SKEW_LIMIT}")
        else:
            check(f"{corner} clk_core to clk_dec skew", False, "no registers found on paths between the clocks")

        # Judge the read-data margin of each SRAM wrapper
        if not found["sram"]:
            check(f"{corner} SRAM read data", False, "no SRAM macro found")
        for name, sram in sorted(found["sram"].items()):
            if not sram:
                check(f"{corner} {name} read data", False, "no capture register found")
                continue
            check(f"{corner} {name} read data", sram["margin"] > 0,
                  f"margin {sram['margin']:.3f} ns at {sram['pin']} ({sram['count']} registers): "
                  f"macro clock {sram['macro']:.3f} + {SRAM_HOLD_NS * SRAM_DERATE:.2f} against capture "
                  f"clock {sram['capture']:.3f} + hold {sram['hold']:.3f}")

    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
