#!/usr/bin/env python3
"""Idle power ratio from the workload activity"""

import argparse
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


def simulate(top, sources, out, name, plusargs):
    """Run the simulator on a file list and return its log text."""
    file_list = out / f"{name}.f"
    file_list.write_text("-DFUNCTIONAL\n-DUNIT_DELAY=\n" + "".join(f"{path}\n" for path in sources))
    simulator = os.environ.get("SIMULATE", str(ROOT / "tools" / "simulate.sh"))
    log = out / f"{name}.log"
    with open(log, "w") as handle:
        subprocess.run([simulator, top, str(file_list), *plusargs], stdout=handle, stderr=subprocess.STDOUT,
                       cwd=ROOT)
    return log.read_text(errors="replace"), log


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
    missing = [str(path) for path in sources if not path.is_file()]
    if not shutil.which(timer):
        missing.append(timer)
    if missing:
        check("inputs", False, f"missing {', '.join(missing)}")
        return finish()
    print(f"idle_power: netlist {netlist}", flush=True)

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
        return finish()

    # Find the windows in a plain workload run
    if arguments.windows_ns:
        log = "the command line"
        names = [f"{window}_{edge}_ns" for window in WINDOWS for edge in ("start", "end")]
        figures = dict(zip(names, arguments.windows_ns))
    else:
        print("idle_power: running the workload to find the windows", flush=True)
        text, log = simulate("pennon_ofdm_tb", sources, out, "workload", ["+test=workload"])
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
        return finish()

    # Dump each window and measure its power
    # The SRAM power is left out, so the ratio holds standard cells only.
    libraries = [kit / "sky130_fd_sc_hd" / "lib" / "sky130_fd_sc_hd__tt_025C_1v80.lib"]
    libraries += [kit / "sky130_sram_macros" / "lib" / f"{macro}_TT_1p8V_25C.lib" for macro in MACROS]
    power = {}
    for window, (start, end) in windows.items():
        vcd = out / f"{window}.vcd"
        activity = out / f"{window}.activity"
        harness = out / f"{window}_window.sv"
        harness.write_text(HARNESS.format(start=start, length=end - start, vcd=vcd))
        print(f"idle_power: {window}: dumping {start / 1000:.1f} to {end / 1000:.1f} us", flush=True)
        text, log = simulate("power_window", sources + [harness], out, f"{window}_dump", ["+test=workload"])
        if "POWER dump to" not in text or not vcd.is_file():
            check(f"{window} dump", False, f"the run ended before the window did, see {log}")
            continue

        environment = dict(os.environ,
                           POWER_LIBS=" ".join(str(path) for path in libraries),
                           POWER_NETLIST=str(netlist),
                           POWER_TOP="pennon_ofdm",
                           POWER_SDC=str(ROOT / "constraints" / "pennon_ofdm_func.sdc"),
                           POWER_SPEF=str(Path(arguments.spef).resolve()) if arguments.spef else "",
                           POWER_ROOT_GATES="u_clk_rst.u_gate_*",
                           POWER_ACTIVITY=str(activity))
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
        log = out / f"{window}_power.log"
        with open(log, "w") as handle:
            status = subprocess.run([timer, "-exit", "-no_init", str(ROOT / "scripts" / "idle_power.tcl")],
                                    env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
        text = log.read_text(errors="replace")
        groups = {group: float(value) for group, value in re.findall(r"^result power (\w+) (\S+)", text, re.M)}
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

    # Judge the ratio
    if len(power) == len(WINDOWS):
        ratio = 100.0 * power["search"] / power["decode"] if power["decode"] > 0 else float("inf")
        check("idle ratio", ratio <= RATIO_LIMIT,
              f"search {power['search'] * 1e3:.3f} mW over decode {power['decode'] * 1e3:.3f} mW, "
              f"{ratio:.1f}%, limit {RATIO_LIMIT:.0f}%")
    return finish()


if __name__ == "__main__":
    sys.exit(main())
