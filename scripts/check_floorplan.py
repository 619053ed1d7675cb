#!/usr/bin/env python3
"""Floorplan checks on a placed DEF"""

import argparse
import os
import re
import sys

UTILIZATION_TARGET = 45.0
UTILIZATION_TOLERANCE = 3.0
ASPECT_TARGET = 1.5
ASPECT_TOLERANCE = 0.01
MIN_CHANNEL = 60.0
LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
EXCLUDED_MASTERS = re.compile(r"(__fill_|__decap_|__fakediode_)")

WEST_PORTS = re.compile(r"^fe_")
EAST_PORTS = re.compile(r"^dec_")
SOUTH_PORTS = re.compile(r"^(clk_|rst_|scan_|test_mode$)")


def read_config(path):
    """Read the plain assignments of a make settings file."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*)$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef_sizes(paths):
    """Return the size of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        with open(path) as handle:
            name = None
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Read the parts of a DEF that the checks need."""
    design = {"components": [], "pins": {}, "soft_blockages": [], "net_layers": set()}
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) / units for value in die.groups())

    rows = re.findall(r"\nROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text)
    design["rows"] = [(int(x) / units, int(y) / units, int(count) * int(step) / units)
                      for x, y, count, step in rows]

    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"].append({"name": name, "master": master, "status": status,
                                         "x": int(x) / units, "y": int(y) / units, "orient": orient})

    section = re.search(r"\nPINS \d+ ;(.*?)END PINS", text, re.S)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"LAYER\s+(\S+)", entry)
        place = re.search(r"(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name and place and "USE POWER" not in entry and "USE GROUND" not in entry:
            design["pins"][name.group(1)] = {"layer": layer.group(1) if layer else None,
                                             "x": int(place.group(1)) / units,
                                             "y": int(place.group(2)) / units}

    section = re.search(r"\nBLOCKAGES \d+ ;(.*?)END BLOCKAGES", text, re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"PLACEMENT\s+\+\s+SOFT\s+RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          entry)
        if match:
            design["soft_blockages"].append(tuple(int(value) / units for value in match.groups()))

    section = re.search(r"\nNETS \d+ ;(.*?)END NETS", text, re.S)
    if section:
        design["net_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", section.group(1)))
    return design


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--settings", help="the configuration's settings (outline and macro rows), if not in --config")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF files")
    arguments = parser.parse_args()

    results = []

    def check(name, passed, detail):
        results.append(passed)
        print(f"check_floorplan: {name}: {'pass' if passed else 'FAIL'} ({detail})", flush=True)

    print(f"check_floorplan: reading {arguments.def_file}", flush=True)
    settings = read_config(arguments.config)
    if arguments.settings:
        settings |= read_config(arguments.settings)
    design = read_def(arguments.def_file)

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    lefs = [f"{flow_home}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"]
    lefs += [f"{pdk_root}/sky130A/libs.ref/sky130_sram_macros/lef/{name}.lef"
             for name in ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")]
    sizes = read_lef_sizes(lefs + arguments.lef)

    # Core from the rows, which must agree with the settings
    row_height = 2.72
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[0] + row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + row_height)
    setting = tuple(float(value) for value in settings["CORE_AREA"].split())
    check("core area", all(abs(a - b) < 0.01 for a, b in zip(core, setting)),
          f"rows span {' '.join(f'{value:.2f}' for value in core)}, CORE_AREA {settings['CORE_AREA']}")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    halo = max(float(value) for value in settings.get("MACRO_PLACE_HALO", "0").split())

    # Utilization: standard cells with taps, and macros, over the core
    unknown = sorted({part["master"] for part in design["components"] if part["master"] not in sizes})
    if unknown:
        check("cell sizes", False, f"no LEF size for {', '.join(unknown[:5])}")
    macros = [part for part in design["components"] if part["master"].startswith("sky130_sram_")]
    cells = [part for part in design["components"]
             if part not in macros and part["master"] in sizes and not EXCLUDED_MASTERS.search(part["master"])]
    macro_area = sum(sizes[part["master"]][0] * sizes[part["master"]][1] for part in macros)
    cell_area = sum(sizes[part["master"]][0] * sizes[part["master"]][1] for part in cells)
    utilization = 100.0 * (macro_area + cell_area) / core_area
    check("utilization", abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
          f"{utilization:.1f}% of {core_area / 1e6:.3f} mm2, cells {cell_area / 1e6:.3f} mm2, "
          f"macros {macro_area / 1e6:.3f} mm2, target {UTILIZATION_TARGET:.0f} +- {UTILIZATION_TOLERANCE:.0f}")

    # Aspect ratio of the core
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    check("aspect", abs(aspect - ASPECT_TARGET) <= ASPECT_TOLERANCE * ASPECT_TARGET,
          f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {aspect:.3f} against 3:2")

    # Macro orientation: north row R0, south row mirrored
    centre_y = (core[1] + core[3]) / 2
    north_units = settings.get("FLOORPLAN_NORTH", "").split()
    planned = len(north_units) + len(settings.get("FLOORPLAN_SOUTH", "").split())
    check("macro count", len(macros) == planned, f"{len(macros)} SRAM macros, {planned} in the settings' rows")
    for part in macros:
        width, height = sizes[part["master"]]
        north = part["y"] + height / 2 > centre_y
        wanted = "N" if north else "FS"
        path = part["name"].replace("\\", "")
        upper = any(path.startswith(unit.split(":")[0] + ".") and f".{unit.split(':')[1]}." in path
                    for unit in north_units)
        check(f"macro {part['name']}",
              part["orient"] == wanted and north == upper and part["status"] in ("FIXED", "FIRM"),
              f"{part['orient']} {part['status']} in the {'north' if north else 'south'} row")

    # Keep-outs: no cell inside a macro halo, and soft blockages over the channels
    boxes = []
    for part in macros:
        width, height = sizes[part["master"]]
        boxes.append((part["x"] - halo, part["y"] - halo, part["x"] + width + halo, part["y"] + height + halo))
    intruders = []
    for part in cells:
        if part["master"] not in sizes:
            continue
        width, height = sizes[part["master"]]
        box = (part["x"], part["y"], part["x"] + width, part["y"] + height)
        if any(overlaps(box, halo_box) for halo_box in boxes):
            intruders.append(part["name"])
    check("macro halos", not intruders,
          f"{len(intruders)} cells within {halo:g} um of a macro" + (f", first {intruders[0]}" if intruders else ""))

    north_row = [part for part in macros if part["y"] + sizes[part["master"]][1] / 2 > centre_y]
    south_row = [part for part in macros if part not in north_row]
    for row_name, row in (("north", north_row), ("south", south_row)):
        row = sorted(row, key=lambda part: part["x"])
        for west, east in zip(row, row[1:]):
            gap_lx = west["x"] + sizes[west["master"]][0]
            gap_ux = east["x"]
            covered = any(blockage[0] <= gap_lx + 0.01 and blockage[2] >= gap_ux - 0.01
                          for blockage in design["soft_blockages"])
            check(f"{row_name} channel at {gap_lx:.0f} um", gap_ux - gap_lx >= MIN_CHANNEL and covered,
                  f"{gap_ux - gap_lx:.1f} um wide, soft blockage {'present' if covered else 'missing'}")

    # Pin sides
    die = design["die"]
    lower = sorted(south_row, key=lambda part: part["x"])
    south_west_end = lower[0]["x"] if lower else die[2]
    south_east_end = lower[-1]["x"] + sizes[lower[-1]["master"]][0] if lower else die[0]
    misplaced = []
    for name, pin in design["pins"].items():
        side = ("west" if pin["x"] <= die[0] + 1 else "east" if pin["x"] >= die[2] - 1
                else "south" if pin["y"] <= die[1] + 1 else "north" if pin["y"] >= die[3] - 1 else "inside")
        if WEST_PORTS.search(name):
            good = side == "west"
        elif EAST_PORTS.search(name):
            good = side == "east"
        elif SOUTH_PORTS.search(name):
            good = side == "south"
            if name in ("clk_fe", "rst_fe_n"):
                good = good and pin["x"] < south_west_end
            if name in ("clk_dec", "rst_dec_n"):
                good = good and pin["x"] > south_east_end
        else:
            good = False
        if not good:
            misplaced.append(f"{name} {side}")
    check("pin sides", not misplaced and len(design["pins"]) > 0,
          f"{len(design['pins'])} pins" + (f", misplaced: {', '.join(misplaced[:6])}" if misplaced else ""))

    # Routing layers: no signal above met4
    top = settings.get("MAX_ROUTING_LAYER", "")
    check("routing layer setting", top == "met4", f"MAX_ROUTING_LAYER {top or 'unset'}")
    above = sorted({pin["layer"] for pin in design["pins"].values() if pin["layer"] in ("met5",)}
                   | {layer for layer in design["net_layers"] if layer == "met5"})
    check("signal layers", not above, "pins and wires on met1 to met4" if not above else f"signals on {above}")

    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
