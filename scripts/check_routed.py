#!/usr/bin/env python3
"""Utilization, aspect and pin sides of the routed layout"""

import argparse
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import (ASPECT_TARGET, ASPECT_TOLERANCE, EAST_PORTS, EXCLUDED_MASTERS,  # noqa: E402
                             SOUTH_PORTS, UTILIZATION_TARGET, WEST_PORTS, read_def, read_lef_sizes)

ROOT = Path(__file__).resolve().parent.parent
MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
ROW_HEIGHT = 2.72
UTILIZATION_TOLERANCE = 2.0


def pin_side(pin, die):
    if pin["x"] <= die[0] + 1:
        return "west"
    if pin["x"] >= die[2] - 1:
        return "east"
    if pin["y"] <= die[1] + 1:
        return "south"
    if pin["y"] >= die[3] - 1:
        return "north"
    return "inside"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/flow/final/pennon_ofdm.def", help="routed DEF")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    results = []

    def check(name, passed, detail):
        results.append(passed)
        print(f"check_routed: {name}: {'pass' if passed else 'FAIL'} ({detail})", flush=True)

    def finish():
        passed = sum(results)
        print(f"{passed} passed, {len(results) - passed} failed", flush=True)
        return 1 if len(results) > passed else 0

    if not Path(arguments.def_file).is_file():
        check("layout", False, f"{arguments.def_file} not found")
        return finish()
    print(f"check_routed: reading {arguments.def_file}", flush=True)
    design = read_def(arguments.def_file)
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
    lefs = [flow_home / "platforms" / "sky130hd" / "lef" / "sky130_fd_sc_hd_merged.lef"]
    lefs += [kit / "sky130_sram_macros" / "lef" / f"{macro}.lef" for macro in MACROS]
    sizes = read_lef_sizes([str(path) for path in lefs])
    if not design["rows"] or not design["components"]:
        check("layout", False, "no rows or components in the DEF")
        return finish()

    # Core from the rows
    rows = design["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] for row in rows), max(row[1] for row in rows) + ROW_HEIGHT)
    width, height = core[2] - core[0], core[3] - core[1]
    core_area = width * height
    print(f"check_routed: core {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f}, "
          f"{core_area / 1e6:.3f} mm2", flush=True)

    # Utilization: standard cells with taps, and macros, over the core
    unknown = sorted({part["master"] for part in design["components"] if part["master"] not in sizes})
    if unknown:
        check("cell sizes", False, f"no LEF size for {', '.join(unknown[:5])}")
        return finish()
    macros = [part for part in design["components"] if part["master"].startswith("sky130_sram_")]
    cells = [part for part in design["components"]
             if not part["master"].startswith("sky130_sram_") and not EXCLUDED_MASTERS.search(part["master"])]
    macro_area = sum(sizes[part["master"]][0] * sizes[part["master"]][1] for part in macros)
    cell_area = sum(sizes[part["master"]][0] * sizes[part["master"]][1] for part in cells)
    utilization = 100.0 * (cell_area + macro_area) / core_area
    check("utilization", abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
          f"{utilization:.1f}%: {len(cells)} cells {cell_area / 1e6:.3f} mm2 and {len(macros)} macros "
          f"{macro_area / 1e6:.3f} mm2, target {UTILIZATION_TARGET:.0f} +- {UTILIZATION_TOLERANCE:.0f}")

    # Aspect ratio of the core
    aspect = width / height
    check("aspect", abs(aspect - ASPECT_TARGET) <= ASPECT_TOLERANCE * ASPECT_TARGET,
          f"{width:.2f} x {height:.2f} um, {aspect:.3f} against 3:2")

    # Pin sides
    die = design["die"]
    lower = sorted([part for part in macros if part["orient"] == "FS"], key=lambda part: part["x"])
    lower_west = lower[0]["x"] if lower else die[2]
    lower_east = lower[-1]["x"] + sizes[lower[-1]["master"]][0] if lower else die[0]
    misplaced = []
    for name, pin in sorted(design["pins"].items()):
        side = pin_side(pin, die)
        if WEST_PORTS.search(name):
            good = side == "west"
        elif EAST_PORTS.search(name):
            good = side == "east"
        elif SOUTH_PORTS.search(name):
            good = side == "south"
            if name in ("clk_fe", "rst_fe_n"):
                good = good and pin["x"] < lower_west
            if name in ("clk_dec", "rst_dec_n"):
                good = good and pin["x"] > lower_east
        else:
            good = False
        if not good:
            misplaced.append(f"{name} {side}")
    check("pin sides", bool(design["pins"]) and not misplaced,
          f"{len(design['pins'])} pins" + (f", misplaced: {', '.join(misplaced[:6])}" if misplaced else
                                           ", front end west, decoder east, the rest south"))

    return finish()


if __name__ == "__main__":
    sys.exit(main())
