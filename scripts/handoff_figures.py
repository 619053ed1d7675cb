#!/usr/bin/env python3
"""Hand-off and integration figures from a sign-off run"""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODES = ["func", "shift"]
CLOCKS = ["clk_core", "clk_dec", "clk_fe"]
PIN_GROUPS = ["fe_data", "fe_strobe", "clk_fe", "rst_fe_n", "rst_core_n", "test_mode", "scan_en", "scan_in",
              "clk_core", "clk_scan", "scan_out", "rst_dec_n", "clk_dec", "dec_data", "dec_valid", "dec_last",
              "dec_ready"]
PORT_GROUPS = {"fe": "``fe_data``, ``fe_strobe``", "dec_ready": "``dec_ready``",
               "dec_out": "``dec_data``, ``dec_valid``, ``dec_last``", "scan_in": "``scan_in``",
               "scan_out": "``scan_out``"}
CELL_LIBRARY = re.compile(r"^read \S*/sky130_fd_sc_hd__(\S+)\.lib ", re.M)


class InputError(Exception):
    pass


def need(path, what):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{what}: {path} not found")
    print(f"handoff_figures: reading {path}", flush=True)
    return path


def search(pattern, text, what, flags=re.M):
    found = re.search(pattern, text, flags)
    if not found:
        raise InputError(f"{what}: no match for {pattern!r}")
    return found


def figure(figures, key):
    if key not in figures:
        raise InputError(f"report.json: no figure {key}")
    return float(figures[key])


def table(header, rows):
    """A list-table with a header row."""
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'* -' if index == 0 else '  -'} {cell}")
    return "\n".join(lines) + "\n"


def short(path):
    """A build path from the build folder on."""
    text = str(path)
    return text[text.index("build/"):] if "build/" in text else Path(text).name


def ends(text):
    """The path ends of a sign-off item as literals."""
    if "), " not in text:
        return "not reported"
    start, _, end = text.split("), ", 1)[1].partition(" to ")
    return f"``{start}`` to ``{end}``" if end else f"``{start}``"


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# Sign-off output
def read_signoff(folder):
    path = need(Path(folder) / "report.json", "sign-off report")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise InputError(f"{path} is not JSON: {error}")
    for key in ("verdict", "figures", "checks", "inputs"):
        if key not in report:
            raise InputError(f"report.json: no {key}")
    for mode in MODES:
        for corner in CORNERS:
            need(Path(folder) / "timing" / mode / corner / "hold.rpt", "sign-off timing")
    for rail in ("VDD", "VSS"):
        need(Path(folder) / "ir" / f"{rail}.log", "sign-off IR drop")

    # Split the workload's power between cells and macros
    lines = need(Path(folder) / "power" / "instances.tsv", "sign-off power").read_text().splitlines()
    columns = lines[0].split("\t") if lines else []
    if "cell" not in columns or "total_w" not in columns:
        raise InputError("instances.tsv: no cell or total_w column")
    cell, total = columns.index("cell"), columns.index("total_w")
    split = {"cells": 0.0, "macros": 0.0}
    for line in lines[1:]:
        words = line.split("\t")
        split["macros" if words[cell].startswith("sky130_sram_") else "cells"] += 1e3 * float(words[total])
    report["power_split"] = split
    return report


def items(report, check):
    return {item["name"]: item["text"] for item in report["checks"].get(check, {}).get("items", [])}


# Own checks
def read_clock_logs(folder):
    insertion = {}
    for corner in CORNERS:
        # Read the functional clocks, then the scan clock from the shift session
        for session, clocks in ((corner, CLOCKS), (f"{corner}_shift", ["clk_scan"])):
            what = f"clock report {session.replace('_shift', ' shift')}"
            text = need(Path(folder) / f"{session}.log", what).read_text(errors="replace")
            search(r"^clock_report: done", text, what)
            for clock in clocks:
                # Take the late derated span, the figure that the report judges
                found = search(rf"^result domain {clock} (\d+) \S+ \S+ \S+ \S+ (\S+) (\S+) \S+ \S+$", text, what)
                insertion[(clock, corner)] = (int(found.group(1)), float(found.group(2)), float(found.group(3)))
    return insertion


def read_hold_log(path):
    text = need(path, "hold-buffer check").read_text(errors="replace")
    count = int(search(r"^hold_buffers: (\d+) hold buffers by master", text, "hold-buffer log").group(1))
    area = search(r"^hold_buffers: hold-buffer area: (\w+) \(([\d.]+) um2 of ([\d.]+) um2 .*?([\d.]+)%, limit",
                  text, "hold-buffer log")
    layout = search(r"^hold_buffers: reading (\S+)", text, "hold-buffer log").group(1)
    return {"count": count, "passed": area.group(1) == "pass", "area": float(area.group(2)),
            "cells": float(area.group(3)), "share": float(area.group(4)), "layout": layout}


def read_power_logs(folder):
    power = {}
    for window in ("search", "decode"):
        text = need(Path(folder) / f"{window}_power.log", "idle power").read_text(errors="replace")
        groups = {name: float(value) for name, value in re.findall(r"^result power (\w+) (\S+)", text, re.M)}
        if "Total" not in groups:
            raise InputError(f"idle power {window}: no power report")
        netlist = search(r"^read (\S+\.v) ", text, f"idle power {window}").group(1)
        spef = re.search(r"^read (\S+\.spef) ", text, re.M)
        power[window] = {"cells": 1e3 * (groups["Total"] - groups.get("Macro", 0.0) - groups.get("Pad", 0.0)),
                         "netlist": netlist, "spef": spef.group(1) if spef else "none"}
    return power


def read_chains(path):
    chains = []
    for line in need(path, "scan chains").read_text().splitlines():
        words = line.split()
        if words and words[0].isdigit():
            chains.append({"index": int(words[0]), "length": int(words[1]), "lockups": int(words[2]),
                           "trees": " then ".join(f"``{tree}``" for tree in words[3].split(">"))})
    if not chains:
        raise InputError(f"scan chains: no chain in {path}")
    return chains


# Views
def read_lef(path):
    text = need(path, "abstract").read_text()
    size = search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, "abstract")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        shapes = []
        for layer, rects in re.findall(r"LAYER (\w+) ;\n((?:\s+RECT [^;]+;\n)+)", body):
            for rect in re.findall(r"RECT\s+([\d.\-]+) ([\d.\-]+) ([\d.\-]+) ([\d.\-]+)", rects):
                shapes.append((layer, *map(float, rect)))
        if not shapes:
            raise InputError(f"abstract: pin {name} has no shape")
        pins[name] = shapes
    obstruction = search(r"^  OBS\n(.*?)^  END$", text, "abstract", re.M | re.S).group(1)
    blocked = re.findall(r"LAYER (\w+) ;", obstruction)
    return width, height, pins, blocked


def side(shape, width, height):
    _, left, bottom, right, top = shape
    if left <= 0.01:
        return "west"
    if right >= width - 0.01:
        return "east"
    if bottom <= 0.01:
        return "south"
    if top >= height - 0.01:
        return "north"
    return "inside"


def read_liberty(path):
    text = need(path, "timing model").read_text()
    voltage = float(search(r"nom_voltage : ([\d.]+)", text, path.name).group(1))
    temperature = float(search(r"nom_temperature : ([\d.\-]+)", text, path.name).group(1))
    latency = {}
    for clock in CLOCKS:
        body = search(rf'pin\("{clock}"\) \{{(.*?)\n    \}}', text, path.name, re.S).group(1)
        for kind in ("min", "max"):
            found = search(rf"timing_type : {kind}_clock_tree_path;\s*cell_rise\(\w+\) \{{\s*values\(\"([\d.]+)",
                           body, f"{path.name} {clock}")
            latency[(clock, kind)] = float(found.group(1))
    return voltage, temperature, latency


def read_view_logs(folder):
    sessions = {}
    for corner in CORNERS:
        text = need(Path(folder) / f"{corner}.log", "view session").read_text(errors="replace")
        search(rf"^views: wrote the {corner} timing model", text, f"view session {corner}")
        database = search(r"^read (\S+\.odb) ", text, f"view session {corner}").group(1)
        constraints = search(r"^read (\S+\.sdc) ", text, f"view session {corner}").group(1)
        sessions[corner] = {"libraries": CELL_LIBRARY.findall(text), "database": database,
                            "constraints": constraints}
    for mode in MODES:
        text = need(Path(folder) / f"{mode}.log", "view session").read_text(errors="replace")
        search(rf"^views: wrote the {mode} constraints", text, f"view session {mode}")
        sessions[mode] = {"database": search(r"^read (\S+\.odb) ", text, f"view session {mode}").group(1),
                          "spef": search(r"^read (\S+\.spef) ", text, f"view session {mode}").group(1)}
    return sessions


def read_open_views(folder):
    opened = {}
    text = need(Path(folder) / "abstract.log", "opened views").read_text(errors="replace")
    found = search(r"^result abstract nets (\d+) unrouted (\d+)", text, "opened abstract")
    drc = need(Path(folder) / "abstract_drc.rpt", "opened abstract").read_text()
    opened["abstract"] = (int(found.group(1)), int(found.group(2)), drc.count("violation type"))
    for corner in CORNERS:
        text = need(Path(folder) / f"liberty_{corner}.log", "opened views").read_text(errors="replace")
        opened[("liberty", corner)] = int(search(r"^result liberty cells (\d+)", text, "opened Liberty").group(1))
        for mode in MODES:
            text = need(Path(folder) / f"timing_{mode}_{corner}.log", "opened views").read_text(errors="replace")
            slack = dict(re.findall(r"^result slack (\w+) (\S+)", text, re.M))
            unannotated = search(r"^result unannotated (\d+) loaded (\d+)", text, f"opened {mode} {corner}")
            if set(slack) != {"setup", "hold"}:
                raise InputError(f"opened views {mode} {corner}: no slack")
            references = re.findall(r"^result reference (\S+) (\S+) (\S+) (\S+)", text, re.M)
            ports = {group: (setup, hold) for group, setup, hold in
                     re.findall(r"^result port (\w+) setup (\S+) hold (\S+)", text, re.M)}
            if set(ports) != set(PORT_GROUPS):
                raise InputError(f"opened views {mode} {corner}: port groups {sorted(ports)}")
            crossings = {(source, target): (float(setup), float(hold)) for source, target, setup, hold in
                         re.findall(r"^result crossing (\w+) (\w+) setup (\S+) hold (\S+)", text, re.M)}
            if mode == "func" and len(crossings) != 2:
                raise InputError(f"opened views {mode} {corner}: no slack between clk_core and clk_dec")
            opened[("timing", mode, corner)] = {
                "setup": float(slack["setup"]), "hold": float(slack["hold"]), "ports": ports,
                "crossings": crossings,
                "loaded": int(unannotated.group(2)),
                "references": [(clock, pin, (float(early) + float(late)) / 2) for clock, pin, early, late in references]}
    text = need(Path(folder) / "spef.log", "opened views").read_text()
    for corner in CORNERS:
        found = search(rf"^result spef {corner} nets (\d+) capacitance (\S+) absent (\d+)", text, "opened SPEF")
        opened[("spef", corner)] = (int(found.group(1)), float(found.group(2)), int(found.group(3)))
    return opened


# Documents
def header(arguments, title_note):
    return (f".. Generated by scripts/handoff_figures.py from the {arguments.run} at commit {arguments.commit}.\n"
            f".. Do not edit: run the script again. {title_note}\n\n")


def write_handoff(arguments, report, hold, power, opened, views, lef, liberty, sessions):
    run = f"{arguments.run} (commit {arguments.commit})"
    figures = report["figures"]
    slack_items = items(report, "slack")
    ratio = 100.0 * power["search"]["cells"] / power["decode"]["cells"]
    text = header(arguments, "Included by the hand-off page.")

    text += f"The figures below come from the {run}, whose verdict was SIGNOFF {report['verdict']}.\n\n"
    text += table(["Figure", "Target", "Value", "From"], [
        ["Hold-buffer area", "8% of standard-cell area",
         f"{hold['area']:,.1f} um2 in {hold['count']} buffers, {hold['share']:.2f}% of {hold['cells']:,.0f} um2",
         f"``hold_buffers.py`` on ``{short(hold['layout'])}``"],
        ["Idle ratio, search over decode", "18%",
         f"{ratio:.1f}% ({power['search']['cells']:.3f} mW over {power['decode']['cells']:.3f} mW)",
         f"``idle_power.py`` on ``{Path(power['search']['netlist']).name}`` with "
         f"``{Path(power['search']['spef']).name}``"],
    ])
    text += "\nWorst hold slack, in ns, with the path that sets it:\n"
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            value = figure(figures, f"hold_slack_{mode}_{corner}_ns")
            rows.append([f"``{mode}``", corner, f"{value:+.3f}", ends(slack_items.get(f"hold/{mode}/{corner}", ""))])
    text += "\n" + table(["Mode", "Corner", "Hold", "Path"], rows)

    # Views as opened
    width, height, pins, blocked = lef
    signal = [name for name in pins if name not in ("VDD", "VSS")]
    sides = {name: {side(shape, width, height) for shape in pins[name]} for name in signal}
    misplaced = [name for name in signal if sides[name] != {expected_side(name)}]
    gds = views / "pennon_ofdm.gds"
    gds_match = digest(gds) == report["inputs"].get(next((key for key in report["inputs"] if key.endswith(".gds")), ""))
    nets, unrouted, markers = opened["abstract"]
    rows = [
        ["LEF", f"{width} x {height} um, {len(signal)} signal pins, "
                f"{len(signal) - len(misplaced)} on the side that the floorplan gives"
                f"{' (not: ' + ', '.join(misplaced) + ')' if misplaced else ''}. Obstructions on "
                f"{', '.join(blocked)} over the whole outline. In a test top the router reached "
                f"{nets - unrouted} of {nets} pins with {markers} markers."],
    ]
    for corner in CORNERS:
        voltage, temperature, latency = liberty[corner]
        session = sessions[corner]
        rows.append([f"Liberty {corner}",
                     f"read alone, {opened[('liberty', corner)]} cell. Written with "
                     f"{len(session['libraries'])} cell library loaded ({', '.join(session['libraries'])}), "
                     f"from ``{Path(session['constraints']).name}``, at {voltage} V and {temperature:g} C. "
                     f"Clock tree paths of ``clk_core`` {latency[('clk_core', 'min')]:.2f} to "
                     f"{latency[('clk_core', 'max')]:.2f} ns, ``clk_dec`` {latency[('clk_dec', 'min')]:.2f} to "
                     f"{latency[('clk_dec', 'max')]:.2f} ns, ``clk_fe`` {latency[('clk_fe', 'min')]:.2f} to "
                     f"{latency[('clk_fe', 'max')]:.2f} ns."])
    for corner in CORNERS:
        count, capacitance, absent = opened[("spef", corner)]
        wire = figures.get(f"wire_capacitance_{corner}_pf")
        rows.append([f"SPEF {corner}", f"{count} nets, {capacitance:.1f} pF in all"
                     f"{f' (sign-off extracted {wire:.1f} pF of wire)' if wire else ''}, "
                     f"{absent} instances that the netlist lacks"])
    for mode in MODES:
        cells = []
        for corner in CORNERS:
            timing = opened[("timing", mode, corner)]
            cells.append(f"{corner} setup {timing['setup']:+.3f}, hold {timing['hold']:+.3f}")
        loaded = sum(opened[("timing", mode, corner)]["loaded"] for corner in CORNERS)
        rows.append([f"SDC ``{mode}``", f"read on the netlist with each corner's SPEF: {'; '.join(cells)} ns; "
                     f"{loaded} loaded nets without parasitics. Reference pins chosen on "
                     f"``{Path(sessions[mode]['spef']).name}``."])
    rows.append(["Netlist, GDS", f"written from ``{short(sessions['ss_100C_1v60']['database'])}``. The GDS is "
                 f"{'the' if gds_match else 'not the'} file that sign-off judged (SHA-256)."])
    text += "\nViews as opened:\n\n" + table(["View", "What it showed"], rows)
    (Path(arguments.out) / "handoff_figures.rst").write_text(text)
    return gds_match, misplaced


def expected_side(name):
    base = name.split("[")[0]
    if base.startswith("fe_"):
        return "west"
    if base.startswith("dec_"):
        return "east"
    return "south"


def write_integration(arguments, report, insertion, chains, power, lef, liberty, opened):
    run = f"{arguments.run} (commit {arguments.commit})"
    figures = report["figures"]
    width, height, pins, blocked = lef
    text = header(arguments, "Included by the integration notes.")

    # Outline and pins
    text += f".. _{arguments.label}-outline:\n\n"
    text += f"Outline and pins as placed in the abstract of the {run}:\n\n"
    rows = [["Outline", "", "", f"{width} x {height}"]]
    for group in PIN_GROUPS:
        members = [name for name in pins if name == group or name.startswith(group + "[")]
        if not members:
            raise InputError(f"abstract: no pin {group}")
        shapes = [pins[name][0] for name in members]
        sides = sorted({side(shape, width, height) for shape in shapes})
        layers = sorted({shape[0] for shape in shapes})
        along = [(shape[1] + shape[3]) / 2 if sides[0] in ("south", "north") else (shape[2] + shape[4]) / 2
                 for shape in shapes]
        label = f"``{group}[{len(members) - 1}:0]``" if len(members) > 1 else f"``{group}``"
        span = f"{min(along):.2f}" if len(along) == 1 else f"{min(along):.2f} to {max(along):.2f}"
        rows.append([label, ", ".join(sides), ", ".join(layers), span])
    for supply in ("VDD", "VSS"):
        shapes = pins.get(supply)
        if not shapes:
            raise InputError(f"abstract: no supply pin {supply}")
        centres = sorted((shape[2] + shape[4]) / 2 for shape in shapes)
        pitch = min(b - a for a, b in zip(centres, centres[1:])) if len(centres) > 1 else 0.0
        rows.append([f"``{supply}``", f"{len(shapes)} straps", ", ".join(sorted({shape[0] for shape in shapes})),
                     f"x {shapes[0][1]:.2f} to {shapes[0][3]:.2f}, {shapes[0][4] - shapes[0][2]:.2f} wide, "
                     f"{pitch:.2f} pitch, y {centres[0]:.2f} to {centres[-1]:.2f}"])
    text += table(["Pins", "Side", "Layer", "Position (um, along the edge)"], rows)
    text += f"\nThe abstract obstructs {', '.join(blocked)} over the whole outline.\n\n"

    # Clocks
    text += f".. _{arguments.label}-clocks:\n\n"
    text += (f"Insertion delay from the pin to the register clock pins, in ns, from ``clock_report.py`` on the "
             f"layout of the {run}, as late arrivals with the 5% derate, and the clock tree paths that each "
             f"Liberty carries (rising edge, no input slew):\n\n")
    rows = []
    for clock in CLOCKS:
        for corner in CORNERS:
            count, first, last = insertion[(clock, corner)]
            _, _, latency = liberty[corner]
            rows.append([f"``{clock}``", corner, str(count), f"{first:.2f} to {last:.2f}",
                         f"{latency[(clock, 'min')]:.2f} to {latency[(clock, 'max')]:.2f}"])
    for corner in CORNERS:
        count, first, last = insertion[("clk_scan", corner)]
        rows.append(["``clk_scan`` (shift)", corner, str(count), f"{first:.2f} to {last:.2f}",
                     "not in the functional model"])
    text += table(["Clock", "Corner", "Sinks", "Clock report", "Liberty"], rows)

    text += ("\nWorst slack of the paths between ``clk_core`` and ``clk_dec``, setup and hold in ns, from the "
             "hand-off netlist, SPEF and functional constraints, with both clocks at the pins together:\n\n")
    rows = []
    for source, target in (("clk_core", "clk_dec"), ("clk_dec", "clk_core")):
        cells = [f"``{source}`` to ``{target}``"]
        for corner in CORNERS:
            setup, hold = opened[("timing", "func", corner)]["crossings"][(source, target)]
            cells.append(f"{setup:+.3f} / {hold:+.3f}")
        rows.append(cells)
    text += table(["Paths"] + CORNERS, rows)

    text += "\nMean clock arrival at the port registers, in ns, against which the port budgets count:\n\n"
    rows = []
    for clock, mode in (("clk_core", "func"), ("clk_dec", "func"), ("clk_fe", "func"), ("clk_scan", "shift")):
        rows.append([f"``{clock}``", f"``{mode}``"] +
                    [f"{figure(figures, f'clock_arrival_{clock}_{mode}_{corner}_ns'):.3f}" for corner in CORNERS])
    text += table(["Clock", "Mode"] + CORNERS, rows)

    # Scan
    text += f"\n.. _{arguments.label}-chains:\n\n"
    text += f"Scan chains as stitched in the layout of the {run}:\n\n"
    rows = [[str(chain["index"]), f"``scan_in[{chain['index']}]``", f"``scan_out[{chain['index']}]``",
             f"{chain['length']:,}", str(chain["lockups"]), chain["trees"]] for chain in chains]
    text += table(["Chain", "Input", "Output", "Flip-flops", "Lockup latches", "Trees"], rows)

    # Power and drop
    text += f"\n.. _{arguments.label}-power:\n\n"
    ir = items(report, "ir")
    split = report["power_split"]
    total = figure(figures, "power_mw")
    text += f"Power and static drop from the {run}:\n\n"
    rows = [
        ["Workload, whole run (sign-off, tt)", f"{total:.2f}",
         f"standard cells {split['cells']:.2f}, SRAM Liberty power {split['macros']:.2f}, assumed macro power "
         f"{total - split['cells'] - split['macros']:.2f}"],
        ["Search state, standard cells (``idle_power.py``, tt)", f"{power['search']['cells']:.2f}", "one symbol"],
        ["Decode state, standard cells (``idle_power.py``, tt)", f"{power['decode']['cells']:.2f}", "one symbol"],
    ]
    for rail in ("VDD", "VSS"):
        drop = search(r"^([\d.]+) % .*?, ([\d.]+) mV at (\S+)", ir.get(f"drop/{rail}", ""), f"report.json drop/{rail}")
        rows.append([f"Static drop, ``{rail}``", "",
                     f"{float(drop.group(1)):.3f}% ({drop.group(2)} mV), worst at ``{drop.group(3)}``"])
    text += table(["Item", "mW", "Note"], rows)

    # Port slack
    text += f"\n.. _{arguments.label}-ports:\n\n"
    text += (f"Worst slack at each group of ports, setup and hold in ns, from the hand-off netlist, SPEF and "
             f"constraints of the {run}:\n\n")
    rows = []
    for mode in MODES:
        for group, label in PORT_GROUPS.items():
            cells = [f"``{mode}``", label]
            for corner in CORNERS:
                setup, hold = opened[("timing", mode, corner)]["ports"][group]
                cells.append("no path" if setup == "none" else f"{float(setup):+.3f} / {float(hold):+.3f}")
            rows.append(cells)
    text += table(["Mode", "Ports"] + CORNERS, rows)
    (Path(arguments.out) / "integration_figures.rst").write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="the run that made the layout and sign-off, as documents name it")
    parser.add_argument("--commit", required=True, help="commit of that run")
    parser.add_argument("--signoff", default="build/signoff/pennon_ofdm", help="sign-off output folder")
    parser.add_argument("--measure", default="build/measure", help="output folder of the own checks")
    parser.add_argument("--views", default="build/flow/views", help="hand-off views folder")
    parser.add_argument("--chains", default="build/flow/work/reports/sky130hd/pennon_ofdm/base/scan_chains.rpt",
                        help="scan chain report of the layout flow")
    parser.add_argument("--out", default="doc", help="folder for the generated pages")
    parser.add_argument("--label", default="integration",
                        help="prefix of the integration page's labels, which each configuration keeps apart")
    arguments = parser.parse_args()

    try:
        signoff = ROOT / arguments.signoff
        measure = ROOT / arguments.measure
        views = ROOT / arguments.views
        report = read_signoff(signoff)
        insertion = read_clock_logs(measure / "clock")
        hold = read_hold_log(measure / "hold_buffers.log")
        power = read_power_logs(measure / "power")
        chains = read_chains(ROOT / arguments.chains)
        lef = read_lef(views / "pennon_ofdm.lef")
        liberty = {corner: read_liberty(need(views / f"pennon_ofdm_{corner}.lib", "timing model"))
                   for corner in CORNERS}
        sessions = read_view_logs(views)
        opened = read_open_views(measure / "views")
        need(views / "pennon_ofdm.gds", "GDS")
        need(views / "pennon_ofdm.v", "netlist")
        for mode in MODES:
            need(views / f"pennon_ofdm_{mode}.sdc", "constraints")
    except (InputError, ValueError, KeyError) as error:
        print(f"handoff_figures: cannot use the inputs: {error}", flush=True)
        return 1

    # Hold the views to the way they must be written
    problems = []
    for corner in CORNERS:
        session = sessions[corner]
        if session["libraries"] != [corner]:
            problems.append(f"the {corner} view was written with cell libraries {session['libraries']}")
        constraints = Path(session["constraints"])
        if not constraints.is_file() or "set_driving_cell" in constraints.read_text():
            problems.append(f"the {corner} view's constraints {constraints} are missing or set driving cells")
        if not session["database"].endswith("eco/pennon_ofdm.odb"):
            problems.append(f"the {corner} view was written from {session['database']}, not the ECO's database")
    out = ROOT / arguments.out
    out.mkdir(parents=True, exist_ok=True)
    gds_match, misplaced = write_handoff(arguments, report, hold, power, opened, views, lef, liberty, sessions)
    write_integration(arguments, report, insertion, chains, power, lef, liberty, opened)
    if not gds_match:
        problems.append("the views' GDS is not the one that sign-off judged")
    if misplaced:
        problems.append(f"pins off their side: {', '.join(misplaced)}")
    print(f"handoff_figures: wrote {out / 'handoff_figures.rst'} and {out / 'integration_figures.rst'}", flush=True)
    for problem in problems:
        print(f"handoff_figures: {problem}", flush=True)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
