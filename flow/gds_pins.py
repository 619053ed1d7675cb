#!/usr/bin/env python3
"""Copy the block's pin shapes onto drawn metal in its GDS."""

import argparse

import klayout.db as db

# sky130 GDS layers of li1 and met1 to met5
METAL_LAYERS = [67, 68, 69, 70, 71, 72]
PIN_DATATYPE = 16
DRAWN_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="GDS as streamed from the layout")
    parser.add_argument("target", help="GDS to write")
    parser.add_argument("--top", default="pennon_ofdm", help="top cell")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"gds_pins: no cell {args.top} in {args.source}")

    # Copy the top cell's pin shapes only, since macros and cells bring their own metal
    copied = 0
    for number in METAL_LAYERS:
        pin = layout.find_layer(number, PIN_DATATYPE)
        if pin is None:
            continue
        drawn = layout.layer(number, DRAWN_DATATYPE)
        for shape in top.shapes(pin).each():
            top.shapes(drawn).insert(shape)
            copied += 1
    print(f"gds_pins: copied {copied} pin shapes of {args.top} to datatype {DRAWN_DATATYPE}")
    if copied == 0:
        raise SystemExit("gds_pins: no pin shape found")

    layout.write(args.target)
    print(f"gds_pins: wrote {args.target}")


if __name__ == "__main__":
    main()
