#!/usr/bin/env python3
"""List the spare cells of a routed layout for the hand-off"""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import EXCLUDED_MASTERS, read_def  # noqa: E402

ROW_HEIGHT = 2.72
SPARE_NAME = re.compile(r"^spare_(\d+)_(.+)$")


class CannotRun(Exception):
    pass


def read_settings(path):
    """Read the assignments of a make settings file, continued lines joined."""
    settings = {}
    text = Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def read_cell_pins(path, masters):
    """Return size and signal input pins of each named master in a LEF."""
    cells = {}
    name = pin = None
    direction = use = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1] if words[1] in masters else None
                if name:
                    cells[name] = {"size": None, "inputs": set()}
            elif name is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, direction, use = words[1], None, "SIGNAL"
            elif pin and words[0] == "DIRECTION":
                direction = words[1]
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                if direction == "INPUT" and use not in ("POWER", "GROUND"):
                    cells[name]["inputs"].add(pin)
                pin = None
    missing = sorted(set(masters) - set(cells))
    if missing:
        raise CannotRun(f"no LEF macro for {', '.join(missing)}")
    return cells


def read_leakage(path, masters):
    """Return Liberty's cell leakage of each named master, in nW."""
    text = Path(path).read_text()
    unit = re.search(r'leakage_power_unit\s*:\s*"1(\w+)"', text)
    if not unit or unit.group(1) != "nW":
        raise CannotRun(f"{path} gives leakage in another unit than 1nW")
    leakage = {}
    for master in masters:
        match = re.search(r'cell\s*\(\s*"?' + re.escape(master) + r'"?\s*\)\s*\{.*?cell_leakage_power\s*:\s*([0-9.eE+-]+)',
                          text, re.S)
        if not match:
            raise CannotRun(f"no cell leakage for {master} in {path}")
        leakage[master] = float(match.group(1))
    return leakage


def read_tie_nets(path):
    """Return the instance pins on each spare tie net of a DEF."""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"\nNETS \d+ ;(.*?)END NETS", text, re.S)
    if not section:
        raise CannotRun(f"{path} has no NETS section")
    nets = {}
    for match in re.finditer(r"-\s+(spare_\d+_low)\s(.*?);", section.group(1), re.S):
        connections = match.group(2).split("+", 1)[0]
        nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the ECO round")
    parser.add_argument("--settings", required=True, help="the configuration's flow settings")
    parser.add_argument("--out", required=True, help="CSV list to write")
    parser.add_argument("--unused", action="store_true", help="fail unless every spare is still tied")
    parser.add_argument("--radius", type=float, default=200.0, help="reach of a patch, um")
    parser.add_argument("--gates", type=int, default=30, help="gates that a patch needs")
    parser.add_argument("--flops", type=int, default=4, help="flip-flops that a patch needs")
    arguments = parser.parse_args()

    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd"
    lef = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "sky130hd" / "lef" / \
        "sky130_fd_sc_hd_merged.lef"
    corners = {"tt": kit / "lib" / "sky130_fd_sc_hd__tt_025C_1v80.lib",
               "ss": kit / "lib" / "sky130_fd_sc_hd__ss_100C_1v60.lib"}
    for path in [Path(arguments.def_file), Path(arguments.settings), lef, *corners.values()]:
        if not path.is_file():
            raise CannotRun(f"{path} not found")

    # Planned mix
    settings = read_settings(arguments.settings)
    if "SPARE_CLUSTER" not in settings or "SPARE_UNITS" not in settings:
        raise CannotRun(f"{arguments.settings} has no SPARE_CLUSTER or SPARE_UNITS")
    mix = Counter()
    for entry in settings["SPARE_CLUSTER"].split():
        master, count = entry.split(":")
        mix[master] += int(count)
    units = settings["SPARE_UNITS"].split()
    print(f"spare_list: planned cluster {', '.join(f'{count} {master}' for master, count in mix.items())}",
          flush=True)

    # Spares in the layout
    print(f"spare_list: reading {arguments.def_file}", flush=True)
    design = read_def(arguments.def_file)
    if not design["rows"] or not design["components"]:
        raise CannotRun("no rows or components in the DEF")
    spares = [part for part in design["components"] if SPARE_NAME.match(part["name"])]
    if not spares:
        raise CannotRun("no spare cells in the DEF")
    tie_nets = read_tie_nets(arguments.def_file)
    masters = {part["master"] for part in spares}
    cells = read_cell_pins(lef, masters | set(mix))
    leakage = {corner: read_leakage(path, masters) for corner, path in corners.items()}

    # Check each cluster against the mix, and each spare's inputs against its tie
    clusters = defaultdict(list)
    for part in spares:
        clusters[int(SPARE_NAME.match(part["name"]).group(1))].append(part)
    failures = []
    states = {}
    for index, members in sorted(clusters.items()):
        ties = [part for part in members if part["name"] == f"spare_{index}_tie"]
        found = Counter(part["master"] for part in members if part not in ties)
        if len(ties) != 1 or found != mix:
            failures.append(f"cluster {index} holds {len(ties)} ties and {dict(found)}")
        tied = Counter(instance for instance, _ in tie_nets.get(f"spare_{index}_low", []))
        for part in members:
            if part in ties:
                states[part["name"]] = "tie"
            else:
                inputs = len(cells[part["master"]]["inputs"])
                states[part["name"]] = "tied" if tied[part["name"]] == inputs else "used"
    used = sorted(name for name, state in states.items() if state == "used")
    for message in failures[:10]:
        print(f"spare_list: {message}", flush=True)
    if used:
        print(f"spare_list: {len(used)} spares no longer tied: {', '.join(used[:8])}", flush=True)

    # Count and area
    gates = [part for part in spares if states[part["name"]] != "tie"]
    ties = [part for part in spares if states[part["name"]] == "tie"]
    rows = design["rows"]
    core_area = (max(row[0] + row[2] for row in rows) - min(row[0] for row in rows)) * \
        (max(row[1] for row in rows) + ROW_HEIGHT - min(row[1] for row in rows))
    logic = [part for part in design["components"]
             if not part["master"].startswith("sky130_sram_") and not EXCLUDED_MASTERS.search(part["master"])
             and "__tapvpwrvgnd_" not in part["master"] and not SPARE_NAME.match(part["name"])]

    def area(parts):
        return sum(cells[part["master"]]["size"][0] * cells[part["master"]]["size"][1] for part in parts)

    spare_area = area(gates)
    tie_area = area(ties)
    placed = len(logic) + len(spares)
    print(f"spare_list: {len(clusters)} clusters, {len(gates)} spares and {len(ties)} ties among {placed} "
          f"placed cells, spares {100.0 * len(gates) / placed:.2f}% of them", flush=True)
    for master, count in sorted(Counter(part["master"] for part in gates).items()):
        print(f"spare_list: {count:6d} {master}", flush=True)
    print(f"spare_list: area {spare_area:.1f} um2 of spares and {tie_area:.1f} um2 of ties, "
          f"{100.0 * (spare_area + tie_area) / core_area:.3f} points of utilization", flush=True)
    for corner in corners:
        total = sum(leakage[corner][part["master"]] for part in spares)
        print(f"spare_list: leakage at {corner} {total:.2f} nW (Liberty cell leakage, spares and ties)", flush=True)

    # Reach of a patch from every placed cell
    def centre(part):
        width, height = cells[part["master"]]["size"] if part["master"] in cells else (0.0, 0.0)
        return part["x"] + width / 2, part["y"] + height / 2

    free = [part for part in gates if states[part["name"]] == "tied"]
    positions = numpy.array([centre(part) for part in free])
    is_flop = numpy.array(["CLK" in cells[part["master"]]["inputs"] for part in free])
    logic_positions = numpy.array([(part["x"], part["y"]) for part in logic])
    gate_counts = numpy.zeros(len(logic), dtype=int)
    flop_counts = numpy.zeros(len(logic), dtype=int)
    for start in range(0, len(logic), 4000):
        chunk = logic_positions[start:start + 4000]
        near = numpy.hypot(chunk[:, None, 0] - positions[None, :, 0],
                           chunk[:, None, 1] - positions[None, :, 1]) <= arguments.radius
        gate_counts[start:start + 4000] = (near & ~is_flop[None, :]).sum(axis=1)
        flop_counts[start:start + 4000] = (near & is_flop[None, :]).sum(axis=1)
    reached = (gate_counts >= arguments.gates) & (flop_counts >= arguments.flops)
    print(f"spare_list: within {arguments.radius:.0f} um of a cell, {arguments.gates} spare gates and "
          f"{arguments.flops} spare flip-flops for {100.0 * reached.mean():.1f}% of {len(logic)} cells, "
          f"fewest {gate_counts.min()} gates and {flop_counts.min()} flip-flops", flush=True)
    names = [part["name"].replace("\\", "") for part in logic]
    for unit in units:
        member = numpy.array([name.startswith(unit + ".") for name in names])
        if not member.any():
            failures.append(f"no placed cell of {unit}")
            continue
        print(f"spare_list: {unit}: {100.0 * reached[member].mean():.1f}% of {member.sum()} cells, "
              f"median {int(numpy.median(gate_counts[member]))} gates and "
              f"{int(numpy.median(flop_counts[member]))} flip-flops", flush=True)
    others = numpy.array([not any(name.startswith(unit + ".") for unit in units) for name in names])
    print(f"spare_list: other units: {100.0 * reached[others].mean():.1f}% of {others.sum()} cells", flush=True)

    # Write the list
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w") as handle:
        handle.write(f"# Spare cells of {Path(arguments.settings).stem}, generated by scripts/spare_list.py "
                     f"from the routed DEF of the ECO round; do not edit\n")
        handle.write(f"# {len(clusters)} clusters, {len(gates)} spares, {len(ties)} ties; place is the lower "
                     f"left corner in um\n")
        handle.write("instance,cell,cluster,x_um,y_um,orientation,state\n")
        for index, members in sorted(clusters.items()):
            for part in sorted(members, key=lambda part: part["name"]):
                handle.write(f"{part['name']},{part['master']},{index},{part['x']:.2f},{part['y']:.2f},"
                             f"{part['orient']},{states[part['name']]}\n")
    print(f"spare_list: wrote {out}", flush=True)

    if failures:
        print(f"spare_list: FAIL, {len(failures)} findings against the plan", flush=True)
        return 1
    if arguments.unused and used:
        print("spare_list: FAIL, spares are in use in a layout that should hold none", flush=True)
        return 1
    print("spare_list: pass", flush=True)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"spare_list: FAIL, {error}", flush=True)
        sys.exit(1)
