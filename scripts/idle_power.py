#!/usr/bin/env python3
"""Idle power ratio from the workload activity"""

import argparse
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
RATIO_LIMIT = 18.0
CORE_PERIOD_NS = 12.215
SYMBOL_NS = 237600 * CORE_PERIOD_NS
WINDOWS = ["search", "decode"]
BREAKDOWN_LIMIT = 0.1
CLASSES = {
    "clock_port_buffer": "clock port buffers",
    "clock_root_mux": "root muxes",
    "clock_trunk": "trunk",
    "clock_root_gate": "root gates",
    "clock_local_gate": "local gates",
    "clock_pad": "pad cells",
    "clock_stage": "stage buffers",
    "clock_leaf": "leaf buffers",
    "register": "flip-flops and latches",
    "logic": "logic",
    "macro": "SRAM macros (estimate)",
}

HARNESS = """\
// Activity dump of one workload window

`timescale 1ns / 1ps

module power_window;

  pennon_ofdm_tb bench ();

  initial begin
    #({start});
    $dumpfile("{vcd}");
    $dumpvars(1, bench.dut);
    $display("POWER dump from %0.3f us", $realtime / 1000.0);
    #({length});
    $display("POWER dump to %0.3f us", $realtime / 1000.0);
    $finish;
  end

endmodule
"""


def simulate(top, sources, out, name, plusargs, defines):
    """Run the simulator on a file list and return its log text."""
    file_list = out / f"{name}.f"
    lines = ["-DFUNCTIONAL", "-DUNIT_DELAY="] + [f"-D{key}={value}" for key, value in defines.items()]
    file_list.write_text("".join(f"{line}\n" for line in lines + [str(path) for path in sources]))
    simulator = os.environ.get("SIMULATE", str(ROOT / "tools" / "simulate.sh"))
    log = out / f"{name}.log"
    with open(log, "w") as handle:
        subprocess.run([simulator, top, str(file_list), *plusargs], stdout=handle, stderr=subprocess.STDOUT,
                       cwd=ROOT)
    return log.read_text(errors="replace"), log


def read_breakdown(text):
    """Return the power groups of one session, the open share of each gate and the faults found."""
    groups = []
    faults = [line.split(" ", 3)[3] for line in text.splitlines() if line.startswith("result breakdown error ")]
    for line in text.splitlines():
        if not line.startswith("result group"):
            continue
        words = line.split()
        try:
            if len(words) != 10 or words[2] not in CLASSES:
                raise ValueError
            group = dict(zip(("class", "unit", "branch"), words[2:5]), cells=int(words[5]))
            group.update(zip(("internal", "switching", "leakage", "total"), map(float, words[6:])))
        except ValueError:
            faults.append(f"unparsed line '{line}'")
            continue
        groups.append(group)
    gates = {branch: float(share) for branch, share in re.findall(r"^result gate (\S+) (\S+)$", text, re.M)}
    cells = re.search(r"^result breakdown cells (\d+)", text, re.M)
    if "idle_power: breakdown done" not in text or not cells:
        faults.append("the breakdown did not finish")
    elif sum(group["cells"] for group in groups) != int(cells.group(1)):
        faults.append(f"{sum(group['cells'] for group in groups)} cells in the groups, {cells.group(1)} in the netlist")
    if not groups:
        faults.append("no groups")
    return groups, gates, faults


def summed(groups, key="total", **match):
    """Add up one figure of the groups whose fields equal the given values."""
    return sum(group[key] for group in groups if all(group[name] == value for name, value in match.items()))


def show(columns, widths):
    """Print one row of a table."""
    line = "".join(f"{column:>{width}}" if index else f"{column:<{width}}"
                   for index, (column, width) in enumerate(zip(columns, widths)))
    print(f"idle_power:   {line}", flush=True)


def report_breakdown(breakdowns, gates, table):
    """Print the breakdown of each window and write it as a table file."""
    windows = [window for window in WINDOWS if window in breakdowns]
    reference = breakdowns[windows[-1]]
    every = [group for window in windows for group in breakdowns[window]]
    decode = breakdowns.get("decode", [])

    def milliwatts(window, key="total", **match):
        return f"{summed(breakdowns[window], key, **match) * 1e3:.3f}" if window in breakdowns else "-"

    def standard_cells(window, key):
        if window not in breakdowns:
            return "-"
        return f"{sum(group[key] for group in breakdowns[window] if group['class'] != 'macro') * 1e3:.3f}"

    # Show each class
    print("idle_power: breakdown by class, mW (internal, switching, total)", flush=True)
    widths = [24, 7] + [10] * 6
    show(["", "", "search", "", "", "decode", "", ""], widths)
    show(["class", "cells"] + ["int", "sw", "total"] * 2, widths)
    for name, label in CLASSES.items():
        if name == "macro":
            cells = sum(group["cells"] for group in reference if group["class"] != "macro")
            show(["standard cells", cells] + [standard_cells(window, key) for window in WINDOWS
                                              for key in ("internal", "switching", "total")], widths)
        show([label, summed(reference, "cells", **{"class": name})]
             + [milliwatts(window, key, **{"class": name}) for window in WINDOWS
                for key in ("internal", "switching", "total")], widths)

    # Show the clock classes by branch
    # Free branches run on every edge of their clock. Local branches are
    # added up, and their gates' open shares are in the branch table.
    columns = ["free"] + sorted({group["branch"] for group in every if group["branch"].startswith("root/")})
    columns += ["local", "scan"]
    kinds = {column: column.split(".")[-1] for column in columns}
    for window in windows:
        print(f"idle_power: {window}: clock cells by class and branch, mW", flush=True)
        widths = [24] + [max(len(kind) for kind in kinds.values()) + 2] * len(columns)
        show(["class"] + [kinds[column] for column in columns], widths)
        for name, label in CLASSES.items():
            if not name.startswith("clock_"):
                continue
            row = [label]
            for column in columns:
                value = sum(group["total"] for group in breakdowns[window] if group["class"] == name
                            and (group["branch"] == column or group["branch"].split("/")[0] == column))
                row.append(f"{value * 1e3:.3f}")
            show(row, widths)

    # Give each unit's logic to the branch of most of its flip-flops
    registers = {}
    for group in reference:
        if group["class"] == "register":
            registers.setdefault(group["unit"], {}).setdefault(group["branch"], 0)
            registers[group["unit"]][group["branch"]] += group["cells"]
    home = {unit: max(counts, key=counts.get) for unit, counts in registers.items()}
    order = ["free", "root", "local", "scan"]
    branches = sorted({group["branch"] for group in every if group["branch"] != "-"},
                      key=lambda branch: (order.index(branch.split("/")[0]) if branch.split("/")[0] in order
                                          else len(order), branch))

    # Show each branch
    # The clock cost of a flip-flop is its own internal power and its share
    # of the leaf buffers, which drive the wire and the clock pins.
    print("idle_power: breakdown by clock branch, mW; tree is the clock cells after the branch's gate, logic that of "
          "the units with most of their flip-flops there, open the gate's share of clock edges in decode, "
          "the last three uW a flip-flop in decode", flush=True)
    widths = [40, 6, 7] + [8] * 8 + [8] * 3
    show(["branch", "open", "flops", "tree", "flops", "logic", "search", "tree", "flops", "logic", "decode",
          "ff int", "leaf", "cost"], widths)
    for branch in branches + ["-"]:
        units = [unit for unit, target in home.items() if target == branch]
        if branch == "-":
            units = sorted({group["unit"] for group in every if group["class"] == "logic"} - set(home))
            if not units:
                continue
        count = summed(reference, "cells", branch=branch, **{"class": "register"})
        share = 1.0 if branch.startswith("free/") else gates.get("decode", {}).get(branch)
        row = [branch if branch != "-" else "logic of units without flip-flops",
               "-" if share is None else f"{share:.3f}", count]
        for window in WINDOWS:
            if window not in breakdowns:
                row += ["-"] * 4
                continue
            groups = breakdowns[window]
            tree = sum(group["total"] for group in groups
                       if group["branch"] == branch and group["class"].startswith("clock_"))
            flops = summed(groups, branch=branch, **{"class": "register"})
            logic = sum(group["total"] for group in groups if group["class"] == "logic" and group["unit"] in units)
            row += [f"{value * 1e3:.3f}" for value in (tree, flops, logic, tree + flops + logic)]
        if decode and count:
            internal = summed(decode, "internal", branch=branch, **{"class": "register"}) / count
            leaf = summed(decode, branch=branch, **{"class": "clock_leaf"}) / count
            row += [f"{internal * 1e6:.2f}", f"{leaf * 1e6:.2f}", f"{(internal + leaf) * 1e6:.2f}"]
        show(row, widths)

    # Show each flip-flop group
    print("idle_power: flip-flops and latches by unit and branch, mW, and uW a flip-flop in decode", flush=True)
    widths = [16, 40, 7] + [10] * 5
    show(["unit", "branch", "flops", "search", "decode", "int", "sw", "each"], widths)
    keys = sorted({(group["unit"], group["branch"]) for group in every if group["class"] == "register"})
    for unit, branch in keys:
        match = {"unit": unit, "branch": branch, "class": "register"}
        count = summed(reference, "cells", **match)
        show([unit, branch, count, milliwatts("search", **match), milliwatts("decode", **match),
              milliwatts("decode", "internal", **match), milliwatts("decode", "switching", **match),
              f"{summed(decode, **match) / count * 1e6:.2f}" if decode and count else "-"], widths)

    # Show each unit
    print("idle_power: breakdown by unit, mW; the clock cells are in the branch table", flush=True)
    widths = [16, 7, 9, 9, 7, 9, 9, 9, 9]
    show(["unit", "flops", "search", "decode", "cells", "search", "decode", "macros", "macros"], widths)
    show(["", "", "flops", "flops", "", "logic", "logic", "search", "decode"], widths)
    units = sorted({group["unit"] for group in every if group["unit"] != "-"},
                   key=lambda unit: -summed(reference, unit=unit))
    for unit in units:
        show([unit, summed(reference, "cells", unit=unit, **{"class": "register"}),
              milliwatts("search", unit=unit, **{"class": "register"}),
              milliwatts("decode", unit=unit, **{"class": "register"}),
              summed(reference, "cells", unit=unit, **{"class": "logic"}),
              milliwatts("search", unit=unit, **{"class": "logic"}),
              milliwatts("decode", unit=unit, **{"class": "logic"}),
              milliwatts("search", unit=unit, **{"class": "macro"}),
              milliwatts("decode", unit=unit, **{"class": "macro"})], widths)

    # Write every group
    with open(table, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["window", "class", "unit", "branch", "cells", "internal_mw", "switching_mw", "leakage_mw",
                         "total_mw"])
        for window in windows:
            for group in breakdowns[window]:
                writer.writerow([window, group["class"], group["unit"], group["branch"], group["cells"]]
                                + [f"{group[key] * 1e3:.6f}" for key in ("internal", "switching", "leakage", "total")])
    print(f"idle_power: breakdown written to {table}", flush=True)


def count_windows(arguments, sources, out, check):
    """Simulate the workload, dump each window and count its activity."""

    # Build the activity counter
    # It is compiled on every run, because a binary is never kept with the sources.
    print("idle_power: compiling the activity counter", flush=True)
    counter = out / "vcd_activity"
    log = out / "vcd_activity.log"
    compiler = shutil.which("gcc")
    if compiler:
        with open(log, "w") as handle:
            status = subprocess.run([compiler, "-O2", "-ffp-contract=off", "-o", str(counter),
                                     str(ROOT / "scripts" / "vcd_activity.c")],
                                    stdout=handle, stderr=subprocess.STDOUT).returncode
    if not compiler or status != 0:
        reason = f"gcc failed, see {log}" if compiler else "no gcc to build the activity counter"
        for window in WINDOWS:
            check(f"{window} count", False, reason)
        return {}

    # Find the windows in a plain workload run
    if arguments.windows_ns:
        log = "the command line"
        names = [f"{window}_{edge}_ns" for window in WINDOWS for edge in ("start", "end")]
        figures = dict(zip(names, arguments.windows_ns))
    else:
        print("idle_power: running the workload to find the windows", flush=True)
        text, log = simulate("pennon_ofdm_tb", sources, out, "workload", ["+test=workload"], arguments.defines)
        figures = {key: int(value) for key, value in re.findall(r"^FIGURE (\w+_ns) (-?\d+)", text, re.M)}
    print(f"idle_power: bench figures {' '.join(f'{key} {value}' for key, value in sorted(figures.items()))}",
          flush=True)
    windows = {}
    for window in WINDOWS:
        start = figures.get(f"{window}_start_ns", -1)
        end = figures.get(f"{window}_end_ns", -1)
        if start < 0 or end <= start:
            check(f"{window} window", False, f"no valid window in {log} ({start} to {end} ns)")
            continue
        windows[window] = (start, min(end, start + arguments.window_ns))
    if len(windows) < len(WINDOWS):
        return {}

    # Dump each window and count its activity
    activities = {}
    for window, (start, end) in windows.items():
        vcd = out / f"{window}.vcd"
        activity = out / f"{window}.activity"
        harness = out / f"{window}_window.sv"
        harness.write_text(HARNESS.format(start=start, length=end - start, vcd=vcd))
        print(f"idle_power: {window}: dumping {start / 1000:.1f} to {end / 1000:.1f} us", flush=True)
        text, log = simulate("power_window", sources + [harness], out, f"{window}_dump", ["+test=workload"],
                             arguments.defines)
        if "POWER dump to" not in text or not vcd.is_file():
            check(f"{window} dump", False, f"the run ended before the window did, see {log}")
            continue
        print(f"idle_power: {window}: counting {vcd.stat().st_size / 1e6:.0f} MB of activity", flush=True)
        activity.unlink(missing_ok=True)
        begin = time.monotonic()
        counted = subprocess.run([str(counter), str(vcd), str(activity), repr(float(start)), repr(float(end)),
                                  repr(CORE_PERIOD_NS)], stderr=subprocess.PIPE, text=True)
        if counted.returncode != 0 or not activity.is_file():
            message = counted.stderr.strip().splitlines()[-1:] or ["no message"]
            check(f"{window} count", False, f"exit {counted.returncode}, {message[0]}")
            continue
        print(f"idle_power: {window}: counted in {time.monotonic() - begin:.0f} s", flush=True)
        activities[window] = activity
    return activities


def power_session(timer, libraries, netlist, spef, activity, log):
    """Run the power session on one window and return its exit status, log text and power groups."""
    environment = dict(os.environ,
                       POWER_LIBS=" ".join(str(path) for path in libraries),
                       POWER_NETLIST=str(netlist),
                       POWER_TOP="pennon_ofdm",
                       POWER_SDC=str(ROOT / "constraints" / "pennon_ofdm_func.sdc"),
                       POWER_SPEF=str(Path(spef).resolve()) if spef else "",
                       POWER_ROOT_GATES="u_clk_rst.u_gate_*",
                       POWER_ACTIVITY=str(activity))
    with open(log, "w") as handle:
        status = subprocess.run([timer, "-threads", "4", "-exit", "-no_init", str(ROOT / "scripts" / "idle_power.tcl")],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = log.read_text(errors="replace")
    groups = {group: float(value) for group, value in re.findall(r"^result power (\w+) (\S+)", text, re.M)}
    return status, text, groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/flow/synth/pennon_ofdm.v",
                        help="synthesized or routed netlist")
    parser.add_argument("--spef", default="", help="parasitics of a routed netlist (typical corner)")
    parser.add_argument("--window-ns", type=float, default=SYMBOL_NS,
                        help="longest part of each window to dump, from its start (default one symbol)")
    parser.add_argument("--windows-ns", type=int, nargs=4,
                        metavar=("SEARCH_START", "SEARCH_END", "DECODE_START", "DECODE_END"),
                        help="take these windows instead of the bench figures (fault runs)")
    parser.add_argument("--activity", nargs=2, metavar=("SEARCH", "DECODE"),
                        help="activity files of an earlier run, read instead of simulating")
    parser.add_argument("--slow-spef", default="",
                        help="parasitics of the slow corner, to give the ratio at ss from the same activity")
    parser.add_argument("--slow", action="store_true",
                        help="give the ratio at ss without parasitics as well (a synthesized netlist)")
    parser.add_argument("--design", default="design.json",
                        help="design description whose defines the bench and the netlist were built with")
    parser.add_argument("--out", default="build/measure/power", help="work folder")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    results = []

    def check(name, passed, detail):
        results.append(passed)
        print(f"idle_power: {name}: {'pass' if passed else 'FAIL'} ({detail})", flush=True)

    def finish():
        passed = sum(results)
        print(f"{passed} passed, {len(results) - passed} failed", flush=True)
        return 1 if len(results) > passed else 0

    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    netlist = Path(arguments.netlist).resolve()
    timer = os.environ.get("OPENROAD_EXE") or "openroad"
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
    cells = kit / "sky130_fd_sc_hd" / "verilog"
    sources = [cells / "primitives.v", cells / "sky130_fd_sc_hd.v"]
    sources += sorted((ROOT / "tb" / "models").glob("*.sv")) + [netlist, ROOT / "tb" / "pennon_ofdm_tb.sv"]
    needed = list(sources)
    if arguments.activity:
        needed = [netlist] + [Path(path).resolve() for path in arguments.activity]
        needed += [Path(arguments.spef).resolve()] if arguments.spef else []
    needed += [Path(arguments.slow_spef).resolve()] if arguments.slow_spef else []
    missing = [str(path) for path in needed if not path.is_file()]
    if not shutil.which(timer):
        missing.append(timer)
    if not Path(arguments.design).is_file():
        missing.append(arguments.design)
    if missing:
        check("inputs", False, f"missing {', '.join(missing)}")
        return finish()
    print(f"idle_power: netlist {netlist}", flush=True)

    # Take the configuration's defines for the bench
    # The bench reads the same defines as the RTL for its own expectations, so
    # a netlist of the derivative needs the derivative's description.
    try:
        arguments.defines = json.loads(Path(arguments.design).read_text()).get("defines", {})
    except ValueError as error:
        check("inputs", False, f"{arguments.design} is not valid JSON: {error}")
        return finish()
    print(f"idle_power: design {arguments.design}, defines "
          f"{' '.join(f'{key}={value}' for key, value in arguments.defines.items()) or 'none'}", flush=True)

    # Take the activity of each window
    if arguments.activity:
        activities = dict(zip(WINDOWS, (Path(path).resolve() for path in arguments.activity)))
        for window, activity in activities.items():
            print(f"idle_power: {window}: activity from {activity}", flush=True)
    else:
        activities = count_windows(arguments, sources, out, check)

    # Measure the power of each window
    # The SRAM power is left out, so the ratio holds standard cells only.
    libraries = [kit / "sky130_fd_sc_hd" / "lib" / "sky130_fd_sc_hd__tt_025C_1v80.lib"]
    libraries += [kit / "sky130_sram_macros" / "lib" / f"{macro}_TT_1p8V_25C.lib" for macro in MACROS]
    power = {}
    breakdowns = {}
    gates = {}
    for window, activity in activities.items():
        print(f"idle_power: {window}: measuring power", flush=True)
        log = out / f"{window}_power.log"
        status, text, groups = power_session(timer, libraries, netlist, arguments.spef, activity, log)
        if status != 0 or "idle_power: done" not in text or "Total" not in groups:
            check(f"{window} power", False, f"exit {status}, no power report, see {log}")
            continue
        annotated = re.search(r"^result annotated (\d+) (\d+)", text, re.M)
        if annotated:
            print(f"idle_power: {window}: activity on {annotated.group(1)} of {annotated.group(2)} driven nets",
                  flush=True)
        if not annotated or int(annotated.group(1)) < 0.9 * int(annotated.group(2)):
            check(f"{window} activity", False, f"under 90% of the driven nets annotated, see {log}")
            continue
        cell_power = groups["Total"] - groups.get("Macro", 0.0) - groups.get("Pad", 0.0)
        power[window] = cell_power
        print(f"idle_power: {window}: standard cells {cell_power * 1e3:.3f} mW "
              f"(sequential {groups.get('Sequential', 0) * 1e3:.3f}, combinational "
              f"{groups.get('Combinational', 0) * 1e3:.3f}, clock {groups.get('Clock', 0) * 1e3:.3f})", flush=True)

        # Show the flip-flops behind each branch once
        if window == "search":
            if "result parasitics none" in text:
                print("idle_power: no parasitics, so wire loads are left out", flush=True)
            counts = dict(re.findall(r"^result flops (\S+) (\d+)", text, re.M))
            for name, count in counts.items():
                print(f"idle_power: flip-flops {name}: {count}", flush=True)
            gated = sum(int(count) for name, count in counts.items() if name.startswith("u_"))
            if gated and "every_cycle" in counts:
                print(f"idle_power: flip-flops clocked every cycle are {100.0 * int(counts['every_cycle']) / gated:.1f}% "
                      f"of those behind root gates", flush=True)

        # Hold the groups of the breakdown to the report's totals
        # Every cell falls in exactly one group, so the groups must add up to
        # the standard-cell power and, with the macros, to the total.
        cell_groups, gates[window], faults = read_breakdown(text)
        cell_sum = sum(group["total"] for group in cell_groups if group["class"] != "macro")
        every_sum = sum(group["total"] for group in cell_groups)
        error = 100.0 * (cell_sum - cell_power) / cell_power if cell_power > 0 else float("inf")
        if abs(every_sum - groups["Total"]) > BREAKDOWN_LIMIT / 100.0 * groups["Total"]:
            faults.insert(0, f"all groups {every_sum * 1e3:.3f} mW against the total {groups['Total'] * 1e3:.3f} mW")
        detail = (f"groups {cell_sum * 1e3:.3f} mW against standard cells {cell_power * 1e3:.3f} mW, "
                  f"{error:+.3f}%, limit {BREAKDOWN_LIMIT}%")
        if faults:
            detail += "".join(f"; {fault}" for fault in faults[:3])
            detail += f"; {len(faults) - 3} more, see {log}" if len(faults) > 3 else ""
        check(f"{window} breakdown", not faults and abs(error) <= BREAKDOWN_LIMIT, detail)
        if not faults and abs(error) <= BREAKDOWN_LIMIT:
            breakdowns[window] = cell_groups
            clock_sum = sum(group["total"] for group in cell_groups if group["class"].startswith("clock_"))
            print(f"idle_power: {window}: clock cells {clock_sum * 1e3:.3f} mW, the timer's clock group "
                  f"{groups.get('Clock', 0) * 1e3:.3f} mW", flush=True)

    # Show where the power goes
    if breakdowns:
        report_breakdown(breakdowns, gates, out / "power_breakdown.csv")

    # Judge the ratio
    if len(power) == len(WINDOWS):
        ratio = 100.0 * power["search"] / power["decode"] if power["decode"] > 0 else float("inf")
        check("idle ratio", ratio <= RATIO_LIMIT,
              f"search {power['search'] * 1e3:.3f} mW over decode {power['decode'] * 1e3:.3f} mW, "
              f"{ratio:.1f}%, limit {RATIO_LIMIT:.0f}%")

    # Judge the ratio again with the slow corner's cells and parasitics
    # Leakage, which is far larger at ss, adds to both windows. The SRAM views
    # are typical only, and their power is left out as above.
    if (arguments.slow or arguments.slow_spef) and len(activities) == len(WINDOWS):
        slow_libraries = [kit / "sky130_fd_sc_hd" / "lib" / "sky130_fd_sc_hd__ss_100C_1v60.lib"] + libraries[1:]
        slow = {}
        for window, activity in activities.items():
            print(f"idle_power: {window}: measuring power at ss", flush=True)
            log = out / f"{window}_power_ss.log"
            status, text, groups = power_session(timer, slow_libraries, netlist, arguments.slow_spef, activity, log)
            if status != 0 or "idle_power: done" not in text or "Total" not in groups:
                check(f"{window} power at ss", False, f"exit {status}, no power report, see {log}")
                continue
            leakage = re.search(r"^Total\s+\S+\s+\S+\s+(\S+)", text, re.M)
            slow[window] = groups["Total"] - groups.get("Macro", 0.0) - groups.get("Pad", 0.0)
            print(f"idle_power: {window}: standard cells at ss {slow[window] * 1e3:.3f} mW"
                  + (f" (leakage of every cell {float(leakage.group(1)) * 1e3:.3f} mW)" if leakage else ""),
                  flush=True)
        if len(slow) == len(WINDOWS):
            ratio = 100.0 * slow["search"] / slow["decode"] if slow["decode"] > 0 else float("inf")
            check("idle ratio at ss", ratio <= RATIO_LIMIT,
                  f"search {slow['search'] * 1e3:.3f} mW over decode {slow['decode'] * 1e3:.3f} mW, "
                  f"{ratio:.1f}%, limit {RATIO_LIMIT:.0f}%")
    return finish()


if __name__ == "__main__":
    sys.exit(main())
