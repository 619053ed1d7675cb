#!/usr/bin/env python3
"""Hold-buffer area and worst hold slack"""

import argparse
import json
import os
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_def, read_lef_sizes  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
AREA_LIMIT = 8.0
HOLD_NAME = re.compile(r"^hold\d+$")
INSERTED = re.compile(r"RSZ-0032\]\s+Inserted\s+(\d+)\s+hold buffers")
NOT_CELL_AREA = re.compile(r"(__fill_|__decap_|__tapvpwrvgnd_|__fakediode_)")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack\s+\((?:MET|VIOLATED)\)", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/flow/final/pennon_ofdm.def", help="final DEF")
    parser.add_argument("--logs", default="build/flow/work/logs/sky130hd/pennon_ofdm/base",
                        help="folder of the layout flow's logs")
    parser.add_argument("--signoff", default="build/signoff/pennon_ofdm",
                        help="sign-off output folder, with timing/MODE/CORNER/hold.rpt")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    results = []

    def check(name, passed, detail):
        results.append(passed)
        print(f"hold_buffers: {name}: {'pass' if passed else 'FAIL'} ({detail})", flush=True)

    def finish():
        passed = sum(results)
        print(f"{passed} passed, {len(results) - passed} failed", flush=True)
        return 1 if len(results) > passed else 0

    # Read the layout
    if not Path(arguments.def_file).is_file():
        check("layout", False, f"{arguments.def_file} not found")
        return finish()
    print(f"hold_buffers: reading {arguments.def_file}", flush=True)
    design = read_def(arguments.def_file)
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
    lefs = [flow_home / "platforms" / "sky130hd" / "lef" / "sky130_fd_sc_hd_merged.lef"]
    lefs += [kit / "sky130_sram_macros" / "lef" / f"{macro}.lef" for macro in MACROS]
    sizes = read_lef_sizes([str(path) for path in lefs])

    unknown = sorted({part["master"] for part in design["components"] if part["master"] not in sizes})
    if unknown:
        check("cell sizes", False, f"no LEF size for {', '.join(unknown[:5])}")
        return finish()

    def area(part):
        width, height = sizes[part["master"]]
        return width * height

    cells = [part for part in design["components"]
             if not part["master"].startswith("sky130_sram_") and not NOT_CELL_AREA.search(part["master"])]
    buffers = [part for part in cells if HOLD_NAME.match(part["name"])]
    cell_area = sum(area(part) for part in cells)
    buffer_area = sum(area(part) for part in buffers)
    masters = Counter(part["master"].replace("sky130_fd_sc_hd__", "") for part in buffers)
    print(f"hold_buffers: {len(buffers)} hold buffers by master: "
          f"{', '.join(f'{name} {count}' for name, count in masters.most_common()) or 'none'}", flush=True)

    # Confirm the naming rule against the repair counts in the logs
    # Hold repair names every buffer it inserts holdN, and each repair round
    # logs how many it inserted. A mismatch means that the names no longer
    # identify the hold buffers, for example after a later step removed some.
    logs = sorted(Path(arguments.logs).glob("*.log")) if Path(arguments.logs).is_dir() else []
    if not logs:
        check("repair logs", False, f"no logs in {arguments.logs}")
    else:
        inserted = 0
        for log in logs:
            for match in INSERTED.finditer(log.read_text(errors="replace")):
                print(f"hold_buffers: {log.name}: {match.group(1)} hold buffers inserted", flush=True)
                inserted += int(match.group(1))
        check("naming rule", inserted == len(buffers),
              f"{inserted} inserted by the logs, {len(buffers)} named holdN in the layout")

    # Judge the area
    share = 100.0 * buffer_area / cell_area if cell_area else float("inf")
    check("hold-buffer area", share <= AREA_LIMIT,
          f"{buffer_area:.1f} um2 of {cell_area:.1f} um2 standard-cell area (no fill, decap or tap), "
          f"{share:.2f}%, limit {AREA_LIMIT:.0f}%")

    # Read the worst hold slack of each mode and corner
    timing = Path(arguments.signoff) / "timing"
    figures = {}
    report = Path(arguments.signoff) / "report.json"
    if report.is_file():
        figures = json.loads(report.read_text()).get("figures", {})
    modes = sorted(path.name for path in timing.iterdir() if path.is_dir()) if timing.is_dir() else []
    if "func" not in modes:
        check("timing reports", False, f"no functional timing reports under {timing}")
    for mode in modes:
        for corner in CORNERS:
            path = timing / mode / corner / "hold.rpt"
            if not path.is_file():
                check(f"{mode} {corner} hold", False, f"{path} not found")
                continue
            slacks = [float(value) for value in SLACK.findall(path.read_text(errors="replace"))]
            if not slacks:
                check(f"{mode} {corner} hold", False, f"no slack in {path}")
                continue
            worst = min(slacks)
            detail = f"worst {worst:.3f} ns over {len(slacks)} reported paths"
            figure = figures.get(f"hold_slack_{mode}_{corner}_ns")
            if figure is not None:
                detail += f", report.json {figure:.3f} ns"
            check(f"{mode} {corner} hold", worst >= 0.0, detail)

    return finish()


if __name__ == "__main__":
    sys.exit(main())
