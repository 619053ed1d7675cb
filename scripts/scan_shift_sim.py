#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_MODELS = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SRAM_MODELS = sorted((PROJECT / "tb/models").glob("*.sv"))
SHIFT_HALF_PERIOD_NS = 20
CHAIN_COUNT = 8
TESTS = ("walking", "random")


class CannotRun(Exception):
    pass


def log(message):
    print(f"scan_shift: {message}", flush=True)


def read_chains(report):
    chains = {}
    for line in Path(report).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 6 and fields[0].isdigit():
            chains[int(fields[0])] = {
                "length": int(fields[1]),
                "lockups": int(fields[2]),
                "trees": fields[3],
                "first": fields[4],
                "last": fields[5],
            }
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise CannotRun(f"{report} lists chains {sorted(chains)}, not 0 to {CHAIN_COUNT - 1}")
    return chains


def verilog_name(odb_name):
    """Return the name as the netlist writes it, without escapes."""
    return odb_name.replace("\\", "")


def write_netlist(database, netlist):
    # Write the Verilog from a database with the flow's own executable
    router = os.environ.get("OPENROAD_EXE", "openroad")
    script = netlist.with_suffix(".tcl")
    reader = "read_db" if database.suffix == ".odb" else "read_def"
    script.write_text(f"{reader} {database}\nwrite_verilog {netlist}\n")
    result = subprocess.run([router, "-exit", "-no_init", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not netlist.exists():
        raise CannotRun(f"could not write a netlist from {database}:\n{result.stdout[-2000:]}")


def top_ports(netlist_text, top):
    match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule",
                      netlist_text, re.S | re.M)
    if not match:
        raise CannotRun(f"module {top} not found in the netlist")
    ports = []
    for direction, width, names in re.findall(
            r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", match.group(2), re.M):
        for name in names.split(","):
            ports.append((direction, width, name.strip()))
    return ports


def break_chain(netlist_text, flop):
    # Tie the chain's first SCD low, which cuts the chain at its input
    pattern = re.compile(r"(\\" + re.escape(flop) + r"\s+\(|\b" + re.escape(flop) + r"\s+\()")
    match = pattern.search(netlist_text)
    if not match:
        raise CannotRun(f"flop {flop} not found in the netlist")
    end = netlist_text.index(");", match.end())
    body = netlist_text[match.end():end]
    cut, count = re.subn(r"\.SCD\([^)]*\)", ".SCD(1'b0)", body)
    if count != 1:
        raise CannotRun(f"flop {flop} has no SCD connection")
    return netlist_text[:match.end()] + cut + netlist_text[end:]


def make_streams(length, pattern_bits, seed):
    """Return one shift stream a chain: a walking one and zero, then random bits."""
    half = pattern_bits // 2
    walking = [1] + [0] * (half - 1) + [0] + [1] * (half - 1)
    generator = random.Random(seed)
    streams = []
    for chain in range(CHAIN_COUNT):
        stream = walking[chain:] + walking[:chain]
        stream += [generator.randint(0, 1) for _ in range(pattern_bits)]
        stream += [0] * (length - len(stream))
        streams.append(stream)
    return streams


def write_bench(path, top, ports, cycles):
    lines = [
        "`timescale 1ns / 1ps",
        "",
        "module scan_shift_tb;",
        "",
    ]
    connections = []
    for direction, width, name in ports:
        if direction == "input":
            lines.append(f"  logic {width + ' ' if width else ''}{name};")
        connections.append(f"    .{name} ({name if direction == 'input' or name == 'scan_out' else ''})")
    lines += [
        "  logic [7:0] scan_out;",
        f"  logic [7:0] stimulus [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer observed;",
        "",
        f"  {top} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // Shift with every tree on clk_scan",
        "  initial begin",
    ]
    for direction, width, name in ports:
        if direction != "input":
            continue
        if name in ("test_mode", "scan_en") or name.endswith("_n"):
            value = "'1"
        else:
            value = "'0"
        lines.append(f"    {name} = {value};")
    lines += [
        '    $readmemh("stimulus.hex", stimulus);',
        '    observed = $fopen("observed.txt", "w");',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = stimulus[cycle];",
        f"      #{SHIFT_HALF_PERIOD_NS} clk_scan = 1'b1;",
        f"      #{SHIFT_HALF_PERIOD_NS} clk_scan = 1'b0;",
        '      $fwrite(observed, "%b\\n", scan_out);',
        "      if (cycle % 500 == 499) begin",
        '        $display("scan_shift: cycle %0d", cycle + 1);',
        "      end",
        "    end",
        "    $fclose(observed);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


def write_cell_models(build):
    # Give the flip-flop primitives a 1 ns clock-to-Q delay in a run-time copy
    # of the kit models. With every cell at zero delay, flops behind a clock
    # gate would sample their neighbour's new value and shorten the chain.
    source = CELL_MODELS / "sky130_fd_sc_hd.v"
    if not source.exists() or not (CELL_MODELS / "primitives.v").exists():
        raise CannotRun(f"cell models are missing in {CELL_MODELS}")
    lines = []
    delayed = 0
    for line in source.read_text().splitlines():
        if "udp_dff" in line and "`UNIT_DELAY" in line:
            line = line.replace("`UNIT_DELAY", "#1")
            delayed += 1
        lines.append(line)
    if delayed == 0:
        raise CannotRun(f"no flip-flop primitive found in {source}")
    target = build / "cells_shift.v"
    target.write_text("\n".join(lines) + "\n")
    return target


def compile_bench(build, netlist):
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        raise CannotRun("iverilog and vvp are not on PATH")
    cells = write_cell_models(build)
    command = [
        "iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_tb",
        "-DFUNCTIONAL", "-DUNIT_DELAY=",
        str(CELL_MODELS / "primitives.v"), str(cells),
        *[str(model) for model in SRAM_MODELS],
        str(netlist), "scan_shift_tb.sv",
    ]
    result = subprocess.run(command, cwd=build, capture_output=True, text=True)
    (build / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not (build / "scan_shift.vvp").exists():
        raise CannotRun(f"compile failed, see {build / 'compile.log'}:\n{result.stderr[-2000:]}")
    return ["vvp", "-n", "scan_shift.vvp"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True,
                        help="Verilog netlist, or a .odb or .def to write it from")
    parser.add_argument("--chains", required=True, help="scan_chains.rpt of the same run")
    parser.add_argument("--top", default="pennon_ofdm")
    parser.add_argument("--build", default=str(PROJECT / "build/scan_shift"))
    parser.add_argument("--pattern-bits", type=int, default=128)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-chain", type=int, metavar="N",
                        help="cut chain N at its input in a copy of the netlist")
    arguments = parser.parse_args()

    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    try:
        chains = read_chains(arguments.chains)
        for index, chain in sorted(chains.items()):
            log(f"chain {index}: {chain['length']} flops, {chain['lockups']} lockups, {chain['trees']}")

        # Bring in the netlist
        source = Path(arguments.netlist).resolve()
        if not source.exists():
            raise CannotRun(f"{source} does not exist")
        netlist = build / "netlist.v"
        if source.suffix in (".odb", ".def"):
            log(f"writing the netlist from {source}")
            write_netlist(source, netlist)
        else:
            shutil.copyfile(source, netlist)
        text = netlist.read_text()

        # Count the scan cells against the report
        scan_cells = len(re.findall(r"^\s*sky130_fd_sc_hd__s(?:df|edf)\w+\s", text, re.M))
        listed = sum(chain["length"] for chain in chains.values())
        if scan_cells != listed:
            raise CannotRun(f"netlist has {scan_cells} scan flip-flops, the report lists {listed}")
        log(f"{scan_cells} scan flip-flops in the netlist match the report")

        if arguments.break_chain is not None:
            first = verilog_name(chains[arguments.break_chain]["first"])
            log(f"cutting chain {arguments.break_chain} at {first}")
            text = break_chain(text, first)
            netlist.write_text(text)

        # Generate the stimulus of both tests
        longest = max(chain["length"] for chain in chains.values())
        cycles = longest + len(TESTS) * arguments.pattern_bits
        streams = make_streams(cycles, arguments.pattern_bits, arguments.seed)
        with open(build / "stimulus.hex", "w") as stimulus:
            for cycle in range(cycles):
                value = sum(streams[chain][cycle] << chain for chain in range(CHAIN_COUNT))
                stimulus.write(f"{value:02x}\n")

        # Build and run the testbench
        write_bench(build / "scan_shift_tb.sv", arguments.top,
                    top_ports(text, arguments.top), cycles)
        log(f"compiling {netlist.name} with the cell and SRAM models")
        start = time.time()
        simulation = compile_bench(build, netlist)
        log(f"compiled in {time.time() - start:.0f} s, shifting {cycles} cycles at clk_scan")
        start = time.time()
        with open(build / "run.log", "w") as run_log:
            process = subprocess.Popen(simulation, cwd=build, stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                run_log.write(line)
                if line.startswith("scan_shift:"):
                    print(line, end="", flush=True)
            if process.wait() != 0:
                raise CannotRun(f"simulation failed, see {build / 'run.log'}")
        log(f"simulated in {time.time() - start:.0f} s")
        observed = (build / "observed.txt").read_text().split()
        if len(observed) != cycles:
            raise CannotRun(f"{len(observed)} cycles observed, {cycles} expected")
    except CannotRun as problem:
        log(f"cannot run: {problem}")
        log("0 passed, 1 failed")
        return 2

    # Check every chain in both tests
    # Bit b of a stream leaves the chain after the clock edge numbered
    # b + length - 1, and a lockup latch adds no stage.
    passed = 0
    failed = 0
    for test_index, test in enumerate(TESTS):
        first_bit = test_index * arguments.pattern_bits
        for index, chain in sorted(chains.items()):
            length = chain["length"]
            mismatches = []
            for bit in range(first_bit, first_bit + arguments.pattern_bits):
                seen = observed[bit + length - 1][CHAIN_COUNT - 1 - index]
                if seen != str(streams[index][bit]):
                    mismatches.append(bit - first_bit)
            if mismatches:
                failed += 1
                log(f"FAIL {test} chain {index}: {len(mismatches)} of {arguments.pattern_bits} "
                    f"bits wrong after {length} shifts, first at bit {mismatches[0]}")
            else:
                passed += 1
                log(f"pass {test} chain {index}: {arguments.pattern_bits} bits after {length} shifts")

    log(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
