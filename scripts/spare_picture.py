#!/usr/bin/env python3
# Spare cell map

import argparse
import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay

MARKER_UM = 16.0


def fail(message):
    print(f"spare_picture: {message}: FAIL")
    sys.exit(1)


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fail(f"{path} has no UNITS or DIEAREA line")
    scale = int(units.group(1))
    macros = []
    for match in re.finditer(r"^\s*- (\S+) (sky130_sram_\S+) .*?\( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        macros.append((match.group(1), match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale))
    return [int(value) / scale for value in die.groups()], macros


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Draw the spare clusters over the die and its macros")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True, help="spare list written by scripts/spare_list.py")
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEFs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the outline, the macros and the spares
    (die_lx, die_ly, die_ux, die_uy), macros = read_def(args.def_path)
    sizes = read_lef_sizes(args.lef)
    if not macros:
        fail(f"{args.def_path} places no SRAM macro")
    rows = [row for row in csv.reader(line for line in open(args.spares) if not line.startswith("#"))]
    if not rows or rows[0][:5] != ["instance", "cell", "cluster", "x_um", "y_um"]:
        fail(f"{args.spares} has no header of instance,cell,cluster,x_um,y_um")
    clusters = {}
    for row in rows[1:]:
        clusters.setdefault(row[2], []).append((float(row[3]), float(row[4])))
    if not clusters:
        fail(f"{args.spares} lists no spare")
    print(f"spare_picture: {len(macros)} macros and {len(clusters)} spare clusters")

    # Draw the die, the macros and one marker for each cluster
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    die_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    spare_layer = layout.layer(3, 0)
    top.shapes(die_layer).insert(db.DBox(die_lx, die_ly, die_ux, die_uy))
    for name, master, x, y in macros:
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        if not (die_lx <= x <= die_ux and die_ly <= y <= die_uy):
            fail(f"{name} lies outside the die")
        top.shapes(macro_layer).insert(db.DBox(x, y, x + width, y + height))
    for places in clusters.values():
        x = sum(place[0] for place in places) / len(places)
        y = sum(place[1] for place in places) / len(places)
        half = MARKER_UM / 2
        top.shapes(spare_layer).insert(db.DBox(x - half, y - half, x + half, y + half))

    # Render it
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.show_layout(layout, False)
    for layer, color, dither in ((die_layer, 0x303030, 0), (macro_layer, 0xa03030, 0), (spare_layer, 0xffd000, 0)):
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    width = 900
    height = int(width * (die_uy - die_ly) / (die_ux - die_lx))
    view.save_image(args.out, width, height)
    print(f"spare_picture: wrote {args.out}")


if __name__ == "__main__":
    main()
