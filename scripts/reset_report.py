#!/usr/bin/env python3
"""Reset distribution of the routed layout"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
REPAIR_CORNERS = ["ss_100C_1v60", "ff_n40C_1v95"]
MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
SOURCES = ["core=u_clk_rst.u_core_reset.stage2*", "fe=u_clk_rst.u_fe_reset.stage2*",
           "dec=u_output.u_dec_reset.stage2*"]
ASYNC_PINS = ["RESET_B", "SET_B"]
PREFIX = "sky130_fd_sc_hd__"
DELAY_CELL = re.compile(r"^(dlygate|dlymetal|clkdlybuf|dlybuf)")

# Stages of the layout flow, each with its database and the logs of its steps
STAGES = [("floorplan", "floorplan.def", "2_*.log"), ("placement", "place.def", "3_*.log"),
          ("clock tree", "cts.def", "4_*.log"), ("route", "final/pennon_ofdm.def", "5_*.log")]
# The constraints that the clock tree stage wrote, as its hold repair held them
TREE_STAGE_SDC = "4_cts.sdc"

# Names that the repair steps give the cells they insert
HOLD_NAME = re.compile(r"^hold\d+$")
REPAIR_NAME = re.compile(r"^(load_slew|max_cap|max_length|wire|fanout|rebuffer|split|clone)(\d+)$")
PORT_NAME = re.compile(r"^(input|output)\d+$")
INSERTED_NAME = re.compile(r"^([A-Za-z_]+?)_?\d+$")

# Repair messages in the flow logs
HOLD_REPAIR = re.compile(r"RSZ-0032\]\s+Inserted\s+(\d+)\s+hold buffers")
DESIGN_REPAIR = re.compile(r"RSZ-0038\]\s+Inserted\s+(\d+)\s+buffers|GPL-0107\]\s+Timing-driven: repair_design")
TIMING_REPAIR = re.compile(r"RSZ-0040\]\s+Inserted\s+(\d+)\s+buffers")
HOLD_RESIZE = re.compile(r"RSZ-0132\]\s+Resized\s+(\d+)\s+instances")

# Result lines of a session, by kind, with their least number of words
RESULT_WORDS = {"parasitics": 4, "source": 5, "mux": 4, "cell": 7, "end": 9, "level": 5, "behind": 5,
                "check": 5, "through": 5, "repair": 6, "removed": 3}


def read_components(path):
    """Return the master of every component of a DEF, by unescaped name."""
    components = {}
    inside = False
    with open(path, errors="replace") as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                return components
            words = line.split()
            if len(words) >= 3 and words[0] == "-":
                components[words[1].replace("\\", "")] = words[2]
    raise ValueError(f"no COMPONENTS section in {path}")


def read_repairs(logs):
    """Return the repairs of a stage's logs in order, each as kind and count of cells inserted."""
    events = []
    for log in logs:
        text = log.read_text(errors="replace")
        found = [(match.start(), "hold", int(match.group(1))) for match in HOLD_REPAIR.finditer(text)]
        found += [(match.start(), "design", int(match.group(1)) if match.group(1) else None)
                  for match in DESIGN_REPAIR.finditer(text)]
        found += [(match.start(), "timing", int(match.group(1))) for match in TIMING_REPAIR.finditer(text)]
        found += [(match.start(), "hold resize", int(match.group(1))) for match in HOLD_RESIZE.finditer(text)]
        events += [(kind, count) for _, kind, count in sorted(found)]
    return events


def assign_repairs(cells, events):
    """Give a stage's new repair-named cells to its design and timing repairs.

    Both repairs name their cells alike, so a stage that ran only one of them
    owns every such cell. Where a stage ran both, its design repair ran first,
    and the instance counter numbers the cells in the order they were made, so
    the design repair owns the lowest-numbered cells, as many as it logged.
    """
    kinds = [kind for kind, _ in events if kind in ("design", "timing")]
    ordered = sorted(cells, key=lambda name: int(REPAIR_NAME.match(name).group(2)))
    if not ordered:
        return {}, None
    if set(kinds) == {"design"}:
        return {name: "design repair" for name in ordered}, None
    if set(kinds) == {"timing"}:
        return {name: "timing repair" for name in ordered}, None
    if not kinds:
        return {}, "the stage's logs show no repair that inserts such cells"
    if kinds != sorted(kinds, key=lambda kind: kind != "design") or \
            any(count is None for kind, count in events if kind == "design"):
        return {}, "the stage's logs do not show a counted design repair ahead of its timing repair"
    first = sum(count for kind, count in events if kind == "design")
    return {name: "design repair" if index < first else "timing repair" for index, name in enumerate(ordered)}, None


def origin(name, repairs, assigned, in_floorplan):
    """Tell which step put a cell on a tree, from its name and its stage's logs."""
    if HOLD_NAME.match(name):
        return ("hold repair", None) if any(kind == "hold" for kind, _ in repairs) else \
            (None, "named as hold repair, but the stage's logs show no hold repair")
    if REPAIR_NAME.match(name):
        return assigned.get(name), None
    if PORT_NAME.match(name):
        return "port buffer", None
    if in_floorplan and not INSERTED_NAME.match(name):
        return "synthesis", None
    match = INSERTED_NAME.match(name)
    return f"other ({match.group(1) if match else name})", None


def parse_session(text):
    """Collect the result lines of one session, and the lines that did not parse."""
    found = {"parasitics": None, "source": {}, "mux": {}, "cell": defaultdict(dict), "end": defaultdict(list),
             "level": defaultdict(dict), "behind": defaultdict(dict), "check": defaultdict(dict),
             "through": defaultdict(dict), "repair": defaultdict(dict), "removed": None}
    bad = []
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] != "result":
            continue
        kind = words[1] if len(words) > 1 else ""
        if kind not in RESULT_WORDS or len(words) < RESULT_WORDS[kind]:
            bad.append(line)
            continue
        try:
            if kind == "parasitics":
                found["parasitics"] = (words[2], words[3])
            elif kind == "removed":
                found["removed"] = words[3:]
                if int(words[2]) != len(found["removed"]):
                    bad.append(line)
            elif kind == "source":
                found["source"][words[2]] = None if words[3] == "none" else (words[3], words[4])
            elif kind == "mux":
                found["mux"][words[2]] = None if words[3] == "none" else (words[3], words[4], words[5])
            elif kind == "cell":
                found["cell"][words[2]][words[3]] = {"master": words[4], "kind": words[5], "level": int(words[6])}
            elif kind == "end":
                found["end"][words[2]].append({"kind": words[3], "pin": words[4], "master": words[5],
                                               "count": int(words[6]), "low": int(words[7]),
                                               "high": int(words[8])})
            elif kind == "level":
                found["level"][words[2]][int(words[3])] = int(words[4])
            elif kind == "behind":
                found["behind"][words[2]][words[3]] = int(words[4])
            elif kind == "check":
                if words[4] == "none":
                    entry = {"slack": None, "timed": int(words[5]), "total": int(words[6])}
                elif words[4] == "unread":
                    entry = "unread"
                else:
                    entry = {"slack": float(words[4]), "start": words[5], "end": words[6], "role": words[7],
                             "timed": int(words[8]), "total": int(words[9])}
                found["check"][words[2]][words[3]] = entry
            elif kind in ("through", "repair") and words[-1] == "unread":
                bad.append(line)
            elif kind == "through":
                found["through"][words[2]][words[3]] = None if words[4] == "none" else {
                    "slack": float(words[4]), "start": words[5], "end": words[6], "role": words[7],
                    "delay": float(words[8])}
            elif kind == "repair":
                found["repair"][words[2]][(words[3], words[4])] = None if words[5] == "none" else {
                    "slack": float(words[5]), "start": words[6], "end": words[7], "role": words[8],
                    "delay": float(words[9])}
        except (IndexError, ValueError):
            bad.append(line)
    return found, bad


def short(master):
    return master.replace(PREFIX, "")


def cell_kind(cell):
    """Return buffer, inverter, delay or mux for a tree cell."""
    if cell["kind"] == "buffer" and DELAY_CELL.match(short(cell["master"])):
        return "delay"
    return cell["kind"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/flow/eco/pennon_ofdm.def",
                        help="routed DEF after the ECO stage")
    parser.add_argument("--spef", default="build/signoff/pennon_ofdm/parasitics/{corner}.spef",
                        help="sign-off parasitics for each corner")
    parser.add_argument("--flow", default="build/flow",
                        help="layout build folder, with the stage DEFs, logs and constraints")
    parser.add_argument("--corner", action="append", choices=CORNERS,
                        help="corner to measure (repeat; default every corner)")
    parser.add_argument("--mode", action="append", choices=["func", "shift"],
                        help="mode to measure (repeat; default both)")
    parser.add_argument("--sdc", action="append", help="functional constraints")
    parser.add_argument("--shift-sdc", action="append", help="scan shift constraints")
    parser.add_argument("--source", action="append",
                        help="NAME=PATTERN of a synchronizer's last flop (repeat; default core, fe and dec)")
    parser.add_argument("--out", default="build/measure/reset", help="folder for the session logs and the report")
    arguments = parser.parse_args()

    os.chdir(ROOT)
    corners = arguments.corner or CORNERS
    modes = arguments.mode or ["func", "shift"]
    mode_sdc = {"func": arguments.sdc or ["constraints/pennon_ofdm_func.sdc"],
                "shift": arguments.shift_sdc or ["constraints/pennon_ofdm_shift.sdc"]}
    sources = arguments.source or SOURCES
    names = [entry.split("=")[0] for entry in sources]
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
    platform = flow_home / "platforms" / "sky130hd"
    timer = os.environ.get("OPENROAD_EXE") or "openroad"
    flow = Path(arguments.flow)
    logs = flow / "work" / "logs" / "sky130hd" / "pennon_ofdm" / "base"
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    report = open(out / "reset_report.txt", "w")

    def say(text):
        print(text, flush=True)
        report.write(text + "\n")

    results = []

    def check(name, passed, detail):
        results.append(passed)
        say(f"reset_report: {name}: {'pass' if passed else 'FAIL'} ({detail})")

    def finish():
        passed = sum(results)
        say(f"{passed} passed, {len(results) - passed} failed")
        report.close()
        return 1 if len(results) > passed else 0

    # Check the inputs
    missing = []
    if not shutil.which(timer):
        missing.append(f"timer {timer}")
    needed = [Path(arguments.def_file)] + [flow / stage_def for _, stage_def, _ in STAGES]
    needed += [Path(arguments.spef.format(corner=corner)) for corner in corners]
    needed += [Path(path) for mode in modes for path in mode_sdc[mode]]
    missing += [str(path) for path in needed if not path.is_file()]
    for stage, _, pattern in STAGES:
        if not sorted(logs.glob(pattern)):
            missing.append(f"{stage} logs {logs}/{pattern}")
    for item in missing:
        check("input", False, f"{item} not found")
    if missing:
        return finish()

    lefs = [platform / "lef" / "sky130_fd_sc_hd.tlef", platform / "lef" / "sky130_fd_sc_hd_merged.lef"]
    lefs += [kit / "sky130_sram_macros" / "lef" / f"{macro}.lef" for macro in MACROS]

    def session(corner, view, def_file, sdc, label, spef=None, stage_cells=()):
        """Run one timing session and return its results, or None where it failed."""
        # The SRAMs have a typical view only, so it stands in at every corner
        libraries = [kit / "sky130_fd_sc_hd" / "lib" / f"sky130_fd_sc_hd__{corner}.lib"]
        libraries += [kit / "sky130_sram_macros" / "lib" / f"{macro}_TT_1p8V_25C.lib" for macro in MACROS]
        environment = dict(os.environ,
                           RESET_DEF=str(Path(def_file).resolve()),
                           RESET_LEFS=" ".join(str(path) for path in lefs),
                           RESET_LIBS=" ".join(str(path) for path in libraries),
                           RESET_SDC=" ".join(str(Path(path).resolve()) for path in sdc),
                           RESET_SPEF=str(Path(spef).resolve()) if spef else "",
                           RESET_RC=str(platform / "setRC.tcl"),
                           RESET_VIEW=view,
                           RESET_SOURCES=" ".join(sources),
                           RESET_STAGE_CELLS=" ".join(sorted(stage_cells)) or "none",
                           RESET_ASYNC_PINS=" ".join(ASYNC_PINS))
        say(f"reset_report: {label}: timing {def_file}")
        log = out / f"{label.replace(' ', '_')}.log"
        command = [timer, "-exit", "-no_init", str(ROOT / "scripts" / "reset_report.tcl")]
        with open(log, "w") as handle:
            status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
        text = log.read_text(errors="replace")
        if status != 0 or "reset_report: done" not in text:
            tail = [line for line in text.splitlines() if line.strip()][-3:]
            check(f"{label} session", False, f"exit {status}, see {log}: {' / '.join(tail)}")
            return None
        found, bad = parse_session(text)
        for line in bad:
            check(f"{label} session", False, f"unparsed line in {log}: {line}")
        if bad:
            return None
        return found

    # Time every corner in each mode, one corner to a session
    sessions = {}
    for corner in corners:
        for mode in modes:
            found = session(corner, mode, arguments.def_file, mode_sdc[mode], f"{corner} {mode}",
                            spef=arguments.spef.format(corner=corner))
            if not found:
                continue
            if found["parasitics"] is None or found["parasitics"][0] != "spef":
                check(f"{corner} {mode} parasitics", False, "the session read no SPEF")
                continue
            sessions[(corner, mode)] = found
    if not sessions:
        return finish()

    # Take the trees from the first session, and hold every other to them
    first_key = next(iter(sessions))
    first = sessions[first_key]
    trees = {}
    for name in names:
        source = first["source"].get(name)
        mux = first["mux"].get(name)
        ends = first["end"].get(name, [])
        if name not in first["source"]:
            check(f"{name} synchronizer", False, "no source section in the session")
            continue
        if source is None:
            check(f"{name} synchronizer", False, "no single instance matches its last flop")
            continue
        if mux is None:
            check(f"{name} bypass mux", False, f"no mux behind {source[0]}")
            continue
        if not any(end["kind"] == "async" for end in ends):
            check(f"{name} tree", False, f"no asynchronous pin behind {source[0]}")
            continue
        trees[name] = {"flop": source, "mux": mux, "cells": first["cell"].get(name, {}), "ends": ends,
                       "levels": first["level"].get(name, {}), "behind": first["behind"].get(name, {})}
    for key, found in sessions.items():
        for name, tree in trees.items():
            if set(found["cell"].get(name, {})) != set(tree["cells"]) or found["end"].get(name) != tree["ends"]:
                check(f"{' '.join(key)} {name} tree", False, f"differs from the tree read in {' '.join(first_key)}")

    # Tell where each cell came from
    stage_components = []
    for stage, stage_def, pattern in STAGES:
        say(f"reset_report: reading {flow / stage_def} and the {stage} logs")
        stage_components.append((stage, read_components(flow / stage_def), read_repairs(sorted(logs.glob(pattern)))))
    stage_components.append(("ECO", read_components(arguments.def_file),
                             read_repairs([flow / "eco" / "eco.log"] if (flow / "eco" / "eco.log").is_file() else [])))
    floorplan_components = stage_components[0][1]
    assignments = {}
    earlier = {}
    for stage, components, repairs in stage_components:
        cells = [name for name in components if REPAIR_NAME.match(name) and name not in earlier]
        assigned, problem = assign_repairs(cells, repairs)
        assignments[stage] = (assigned, problem)
        earlier = components
    for name, tree in trees.items():
        for cell_name, cell in tree["cells"].items():
            for stage, components, repairs in stage_components:
                if cell_name in components:
                    assigned, problem = assignments[stage]
                    made, named_problem = origin(cell_name, repairs, assigned, cell_name in floorplan_components)
                    problem = named_problem or (problem if REPAIR_NAME.match(cell_name) else None)
                    if problem or made is None:
                        check(f"{name} {cell_name} origin", False, f"first in the {stage} stage: {problem}")
                    cell.update(stage=stage, origin=made or "unknown", first_master=components[cell_name])
                    break

            # Find where a delay cell became one, when it was not made as one
            # Hold repair also resizes buffers into delay cells, and logs how
            # many cells it resized.
            if not DELAY_CELL.match(short(cell["master"])) or DELAY_CELL.match(short(cell["first_master"])):
                continue
            for stage, components, repairs in stage_components:
                if DELAY_CELL.match(short(components.get(cell_name, ""))):
                    resized = sum(count for kind, count in repairs if kind == "hold resize")
                    cell["resized"] = (stage, resized)
                    break
            else:
                check(f"{name} {cell_name} origin", False, "in no stage's DEF")
                cell.update(stage="none", origin="unknown", first_master=cell["master"])

    # Show each tree
    for name, tree in trees.items():
        say(f"reset_report: {name}: synchronizer flop {tree['flop'][0]} ({short(tree['flop'][1])}), "
            f"bypass mux {tree['mux'][0]} ({short(tree['mux'][1])}), select driven by {tree['mux'][2]}")
        cells = tree["cells"].values()
        kinds = Counter(cell_kind(cell) for cell in cells)
        say(f"reset_report: {name}: {len(tree['cells'])} cells: "
            + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
        masters = Counter((cell_kind(cell), short(cell["master"])) for cell in cells)
        for (kind, master), count in sorted(masters.items(), key=lambda item: (item[0][0], -item[1])):
            say(f"reset_report: {name}:   {kind} {master} {count}")
        origins = Counter((cell["origin"], cell["stage"]) for cell in cells)
        for (made, stage), count in sorted(origins.items(), key=lambda item: -item[1]):
            say(f"reset_report: {name}:   from {made}, first in the {stage} stage: {count}")
        for end in tree["ends"]:
            say(f"reset_report: {name}: {end['count']} {end['kind']} pins {end['pin']} of {short(end['master'])}, "
                f"{end['low']} to {end['high']} levels")
        async_ends = [end for end in tree["ends"] if end["kind"] == "async"]
        low = min(end["low"] for end in async_ends)
        high = max(end["high"] for end in async_ends)
        say(f"reset_report: {name}: {sum(end['count'] for end in async_ends)} asynchronous pins, depth {low} to "
            f"{high} levels from the flop, the mux included; pins by level: "
            + " ".join(f"{level}:{count}" for level, count in sorted(tree["levels"].items())))
        for cell_name, cell in sorted(tree["cells"].items(), key=lambda item: item[1]["level"]):
            if "resized" in cell:
                stage, resized = cell["resized"]
                say(f"reset_report: {name}: {cell_name} at level {cell['level']} ahead of "
                    f"{tree['behind'].get(cell_name, 0)} asynchronous pins, {short(cell['first_master'])} from "
                    f"{cell['origin']}, became {short(cell['master'])} in the {stage} stage, whose hold repair "
                    + (f"resized {resized} cells" if resized else "resized none, so another step did it"))
            if cell["origin"] != "hold repair":
                continue
            say(f"reset_report: {name}: hold repair cell {cell_name} at level {cell['level']} ahead of "
                f"{tree['behind'].get(cell_name, 0)} asynchronous pins, {short(cell['first_master'])} in the "
                f"{cell['stage']} stage, {short(cell['master'])} now")

    # Judge recovery and removal in each mode at every corner
    for (corner, mode), found in sessions.items():
        for name in trees:
            checks = found["check"].get(name, {})
            for role in ("recovery", "removal"):
                label = f"{corner} {mode} {name} {role}"
                entry = checks.get(role)
                if entry is None:
                    check(label, False, "no report section")
                elif entry == "unread":
                    check(label, False, "the worst path's report was not read")
                elif entry["slack"] is None:
                    if mode == "shift" and role == "removal":
                        say(f"reset_report: {label}: not timed on any of {entry['total']} pins, "
                            f"because the shift constraints hold the resets steady while the chains shift")
                    else:
                        check(label, False, f"not timed on any of {entry['total']} pins")
                else:
                    check(label, entry["slack"] >= 0.0 and entry["timed"] == entry["total"],
                          f"worst {entry['slack']:.3f} ns at {entry['end']} ({entry['role']}) from {entry['start']}, "
                          f"timed on {entry['timed']} of {entry['total']} pins")
            for cell_name, path in sorted(found["through"].get(name, {}).items()):
                if path is None:
                    say(f"reset_report: {corner} {mode} {name}: no timed path through {cell_name}")
                    continue
                say(f"reset_report: {corner} {mode} {name}: shortest path through {cell_name}: "
                    f"{path['slack']:.3f} ns {path['role']} at {path['end']} from {path['start']}, "
                    f"{path['delay']:.3f} ns of it in hold repair cells")

    # Time the trees as the clock tree stage's hold repair saw them
    # Its database and constraints are read with wires estimated from the
    # placement, as the flow had them when it repaired hold, and each mux
    # input is timed with and without the cells of that repair. The route
    # stage's repair timed global-route wires, which no DEF holds, so its
    # cells get no such view.
    repaired_stages = {cell["stage"] for tree in trees.values() for cell in tree["cells"].values()
                       if cell["origin"] == "hold repair"}
    for stage in sorted(repaired_stages - {"clock tree"}):
        say(f"reset_report: hold repair cells from the {stage} stage have no repair view, because that "
            f"repair timed wires that no DEF of the stage holds")
    if "clock tree" in repaired_stages:
        stage_names = [item[0] for item in stage_components]
        position = stage_names.index("clock tree")
        stage_def = flow / STAGES[position][1]
        stage_holds = {name for name in stage_components[position][1]
                       if HOLD_NAME.match(name) and name not in stage_components[position - 1][1]}
        written = flow / "work" / "results" / "sky130hd" / "pennon_ofdm" / "base" / TREE_STAGE_SDC
        if not written.is_file():
            check("repair view", False, f"{written} not found")
            return finish()
        # The written constraints name the slow library in set_driving_cell,
        # which a session of another corner does not hold.
        sdc = out / TREE_STAGE_SDC
        sdc.write_text(re.sub(r"-library \S+ ", "", written.read_text()))
        for corner in REPAIR_CORNERS:
            label = f"{corner} repair view"
            found = session(corner, "repair", stage_def, [sdc], label, stage_cells=stage_holds)
            if not found:
                continue
            say(f"reset_report: {label}: wires estimated on {stage_def}, constraints {written}, "
                f"{len(found['removed'] or [])} hold repair cells taken out: {' '.join(found['removed'] or [])}")
            for name in trees:
                paths = found["repair"].get(name, {})
                if not paths:
                    check(f"{label} {name}", False, "no report section")
                    continue
                for (state, pin), path in sorted(paths.items(), key=lambda item: (item[0][1], item[0][0] != "with")):
                    if path is None:
                        say(f"reset_report: {label} {name}: mux {pin} {state} the cells: no timed path")
                        continue
                    say(f"reset_report: {label} {name}: mux {pin} {state} the cells: {path['slack']:.3f} ns "
                        f"{path['role']} at {path['end']} from {path['start']}, {path['delay']:.3f} ns in hold cells")

    return finish()


if __name__ == "__main__":
    sys.exit(main())
