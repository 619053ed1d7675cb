#!/usr/bin/env python3
"""Open the hand-off views as the chip integration would"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODES = ["func", "shift"]
MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
REFERENCE_PIN = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")
LEF_PIN = re.compile(r"^  PIN (\S+)\n\s+DIRECTION (\w+) ;", re.M)
LEF_SIZE = re.compile(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", re.M)
NETLIST_INSTANCE = re.compile(r"^\s+sky130_\w+\s+(\S+)\s*\(", re.M)
SPEF_ESCAPE = re.compile(r"\\(.)")


def test_top(lef_text):
    """Verilog of a top that wires every signal pin of the block to a port."""
    buses = {}
    for name, direction in LEF_PIN.findall(lef_text):
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, -1)
        if base in ("VDD", "VSS"):
            continue
        entry = buses.setdefault(base, [direction, -1])
        entry[1] = max(entry[1], index)
    lines = [f"module chip ({', '.join(buses)});"]
    for base, (direction, high) in buses.items():
        width = f"[{high}:0] " if high >= 0 else ""
        lines.append(f"  {'input' if direction == 'INPUT' else 'output'} {width}{base};")
    lines.append(f"  pennon_ofdm u_block ({', '.join(f'.{base}({base})' for base in buses)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", len(buses)


def netlist_instances(path):
    """Instance names of a flat Verilog netlist."""
    names = set()
    for match in NETLIST_INSTANCE.finditer(Path(path).read_text()):
        names.add(match.group(1).lstrip("\\"))
    return names


def read_spef(path):
    """Net count, total capacitance and instance names of a SPEF."""
    names = {}
    instances = set()
    nets = 0
    capacitance = 0.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                words = line.split()
                nets += 1
                capacitance += float(words[2])
            elif line.startswith("*I "):
                index = line.split()[1].rsplit(":", 1)[0]
                instances.add(names.get(index, index))
            elif line.startswith("*") and not nets and line[1:2].isdigit():
                index, _, name = line.rstrip("\n").partition(" ")
                names[index] = SPEF_ESCAPE.sub(r"\1", name)
    return nets, capacitance, instances


def run_session(command, environment, log):
    with open(log, "w") as handle:
        status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    return status, log.read_text(errors="replace")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/flow/views", help="hand-off views folder")
    parser.add_argument("--out", default="build/measure/views", help="folder for the session logs")
    parser.add_argument("--jobs", type=int, default=3, help="sessions at a time")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    results = []

    def check(name, passed, detail):
        results.append(passed)
        print(f"open_views: {name}: {'pass' if passed else 'FAIL'} ({detail})", flush=True)

    def finish():
        passed = sum(results)
        print(f"{passed} passed, {len(results) - passed} failed", flush=True)
        return 1 if len(results) > passed else 0

    views = Path(arguments.views).resolve()
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
    platform = flow_home / "platforms" / "sky130hd"

    # Find the tools and the views
    missing = [tool for tool in ("openroad", "sta") if not shutil.which(tool)]
    needed = ["pennon_ofdm.lef", "pennon_ofdm.v"]
    needed += [f"pennon_ofdm_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    needed += [f"pennon_ofdm_{mode}.sdc" for mode in MODES]
    needed += [f"{macro}.lib" for macro in MACROS]
    absent = [name for name in needed if not (views / name).is_file()]
    if missing or absent:
        check("inputs", False, f"missing tools {missing or 'none'}, missing views {absent or 'none'}")
        return finish()

    # Write the test top from the abstract's pins
    lef_text = (views / "pennon_ofdm.lef").read_text()
    size = LEF_SIZE.search(lef_text)
    if not size:
        check("abstract", False, "no SIZE in the LEF")
        return finish()
    top, ports = test_top(lef_text)
    pins = sum(1 for name, _ in LEF_PIN.findall(lef_text) if name not in ("VDD", "VSS"))
    (out / "chip.v").write_text(top)
    width, height = float(size.group(1)), float(size.group(2))
    die = f"0 0 {width + 400:.2f} {height + 400:.2f}"
    print(f"open_views: test top with {ports} ports and {pins} pins around a {width} x {height} um block", flush=True)

    # List the sessions
    sessions = []
    environment = dict(os.environ, OPEN_VIEWS=str(views))
    sessions.append(("abstract", ["openroad", "-exit", "-no_init", "-threads", "1"], dict(
        environment, OPEN_STEP="abstract", OPEN_TOP=str(out / "chip.v"), OPEN_DIE=die,
        OPEN_DRC=str(out / "abstract_drc.rpt"),
        OPEN_LEFS=f"{platform / 'lef' / 'sky130_fd_sc_hd.tlef'} {platform / 'lef' / 'sky130_fd_sc_hd_merged.lef'}")))
    for corner in CORNERS:
        sessions.append((f"liberty_{corner}", ["sta", "-no_init", "-no_splash", "-exit"], dict(
            environment, OPEN_STEP="liberty", OPEN_LIBERTY=str(views / f"pennon_ofdm_{corner}.lib"))))
    for mode in MODES:
        references = sorted(set(REFERENCE_PIN.findall((views / f"pennon_ofdm_{mode}.sdc").read_text())))
        for corner in CORNERS:
            libraries = [kit / "sky130_fd_sc_hd" / "lib" / f"sky130_fd_sc_hd__{corner}.lib"]
            libraries += [views / f"{macro}.lib" for macro in MACROS]
            sessions.append((f"timing_{mode}_{corner}", ["sta", "-no_init", "-no_splash", "-exit"], dict(
                environment, OPEN_STEP="timing", OPEN_MODE=mode, OPEN_CORNER=corner,
                OPEN_LIBS=" ".join(str(path) for path in libraries),
                OPEN_REFERENCES=" ".join("{" + name + "}" for name in references))))

    # Run them a few at a time
    def launch(session):
        name, command, session_environment = session
        print(f"open_views: {name}: started", flush=True)
        log = out / f"{name}.log"
        status, text = run_session(command + [str(ROOT / "scripts" / "open_views.tcl")], session_environment, log)
        return name, status, text, log

    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        finished = list(pool.map(launch, sessions))

    # Judge each session
    for name, status, text, log in finished:
        if status != 0 or "open_views: done" not in text:
            tail = [line for line in text.splitlines() if line.strip()][-2:]
            check(name, False, f"exit {status}, see {log}: {' / '.join(tail)}")
            continue
        if name == "abstract":
            found = re.search(r"^result abstract nets (\d+) unrouted (\d+)(.*)$", text, re.M)
            drc = out / "abstract_drc.rpt"
            markers = drc.read_text().count("violation type") if drc.is_file() else -1
            if not found:
                check("abstract", False, f"no result line in {log}")
                continue
            nets, unrouted = int(found.group(1)), int(found.group(2))
            check("abstract", unrouted == 0 and markers == 0 and nets == pins,
                  f"{nets - unrouted} of {nets} pins reached from a test top, {markers} router markers"
                  f"{', unrouted:' + found.group(3) if unrouted else ''}")
        elif name.startswith("liberty"):
            found = re.search(r"^result liberty cells (\d+)", text, re.M)
            warnings = len(re.findall(r"^\[?(?:WARNING|Warning)", text, re.M))
            check(name, bool(found) and found.group(1) == "1" and warnings == 0,
                  f"{found.group(1) if found else 0} cell pennon_ofdm, {warnings} warnings")
        else:
            annotated = re.search(r"^result unannotated (\d+) loaded (\d+)(.*)$", text, re.M)
            _, _, after = text.partition("open_views: constraints")
            sdc_text, _, _ = after.partition("open_views: timing")
            sdc_warnings = len(re.findall(r"WARNING|Error", sdc_text))
            slack = dict(re.findall(r"^result slack (\w+) (\S+)", text, re.M))
            references = re.findall(r"^result reference (\S+) (\S+) (\S+) (\S+)", text, re.M)
            loaded = int(annotated.group(2)) if annotated else -1
            check(name, loaded == 0 and sdc_warnings == 0 and len(slack) == 2,
                  f"setup {slack.get('setup', '?')} ns, hold {slack.get('hold', '?')} ns, "
                  f"{loaded} loaded nets without parasitics, {sdc_warnings} constraint warnings, "
                  f"{len(references)} reference pins")

    # Compare each SPEF with the netlist
    # sta passes over SPEF pins of instances that the netlist lacks without a
    # word, so the names are compared here.
    instances = netlist_instances(views / "pennon_ofdm.v")
    print(f"open_views: netlist has {len(instances)} instances", flush=True)
    lines = []
    for corner in CORNERS:
        nets, capacitance, named = read_spef(views / f"pennon_ofdm_{corner}.spef")
        absent = sorted(named - instances)
        lines.append(f"result spef {corner} nets {nets} capacitance {capacitance:.3f} absent {len(absent)}")
        print(f"open_views: {lines[-1]}", flush=True)
        check(f"spef_{corner}", nets > 0 and not absent,
              f"{nets} nets, {capacitance:.1f} pF, {len(absent)} instances absent from the netlist"
              f"{': ' + ', '.join(absent[:3]) if absent else ''}")
    (out / "spef.log").write_text("\n".join(lines) + "\n")

    return finish()


if __name__ == "__main__":
    sys.exit(main())
