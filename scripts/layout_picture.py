#!/usr/bin/env python3
"""Draw the routing layers of the final GDS of beryl_btb as a PNG.

Run with: $PYTHON_EXE scripts/layout_picture.py --gds 6_final.gds --png doc/images/layout.png
"""
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay


LAYERS = [
    ("M2", 20, 0x3060ff), ("M3", 30, 0xff4040), ("M4", 40, 0x40c040), ("M5", 50, 0xffa020),
    ("M6", 60, 0x20d0d0), ("M7", 70, 0xd040d0), ("M8", 80, 0x909090), ("M9", 90, 0xc0c0c0),
]


def fail(message):
    print(f"layout_picture: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--top", default="beryl_btb")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"{args.gds} is missing")

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(args.gds, False)
    layout = view.cellview(index).layout()
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")
    view.select_cell(top.cell_index(), index)
    view.max_hier()

    # routing and grid layers only, so that the cells' own shapes do not hide the wiring
    view.clear_layers()
    for name, number, colour in LAYERS:
        node = lay.LayerPropertiesNode()
        node.name = name
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 5
        view.insert_layer(view.end_layers(), node)
    found = [name for name, number, _ in LAYERS if layout.find_layer(number, 0) is not None]
    if len(found) < 8:
        fail(f"only {', '.join(found) or 'no layer'} of M2 to M9 found in {args.gds}")

    view.zoom_fit()
    box = top.dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, height)
    if not os.path.isfile(args.png) or os.path.getsize(args.png) == 0:
        fail(f"no picture written to {args.png}")
    shapes = sum(1 for _ in top.begin_shapes_rec(layout.layer(db.LayerInfo(20, 0))))
    print(f"layout_picture: {args.gds} ({box.width():.2f} x {box.height():.2f} um, {shapes} shapes on M2) "
          f"to {args.png} at {args.width} x {height} pixels")


main()
