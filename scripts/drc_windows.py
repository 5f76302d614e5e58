import argparse
import glob
import os
import re
import sys

import klayout.db as db

# die and window grid of the sign-off DRC draw, which checks 10 um windows
# A window is placed in the grid by its centre, so two windows that round to one cell count once.
W, H = 207.684, 139.86
cols, rows = 21, 14

parser = argparse.ArgumentParser()
parser.add_argument("folders", nargs="+", help="output folders of sign-off runs with a DRC draw")
parser.add_argument("--markers", help="a summary of the router's checker (scripts/drc_markers.py)")
args = parser.parse_args()

total = set()
boxes = []
for folder in args.folders:
    drawn = set()
    for f in glob.glob(os.path.join(folder, "drc", "window*.gds")):
        layout = db.Layout(); layout.read(f)
        top = layout.top_cell()
        # shapes that cross the window are not clipped, so the window is where every layer's extent meets
        box = None
        for li in layout.layer_indexes():
            b = top.dbbox_per_layer(li)
            if not b.empty():
                box = b if box is None else box & b
        cx, cy = box.center().x, box.center().y
        drawn.add((min(cols - 1, int(cx / (W / cols))), min(rows - 1, int(cy / (H / rows)))))
        boxes.append((os.path.basename(folder), box))
    if not drawn:
        print(f"drc_windows: FAIL no window GDS in {folder}")
        sys.exit(1)
    total |= drawn
    print(f"{os.path.basename(folder)}: {len(drawn)} windows, {len(total)} covered so far")
print(f"covered {len(total)} of {cols * rows}")
missing = sorted(set((c, r) for c in range(cols) for r in range(rows)) - total)
for c, r in missing:
    print(f"never drawn: window x {c * W / cols:.1f} to {(c + 1) * W / cols:.1f}, y {r * H / rows:.1f} to "
          f"{(r + 1) * H / rows:.1f} um")

# markers between two nets that some drawn window holds
if args.markers:
    marker = re.compile(r"^\s*between nets: (.+) at \((-?[\d.]+), (-?[\d.]+)\) (.+)$")
    found = 0
    inside = 0
    for line in open(args.markers):
        if "between nets:" not in line:
            continue
        m = marker.match(line)
        if not m:
            print(f"drc_windows: FAIL cannot parse '{line.strip()}'")
            sys.exit(1)
        found += 1
        x, y = float(m.group(2)), float(m.group(3))
        holders = sorted({name for name, box in boxes if box.left <= x <= box.right and box.bottom <= y <= box.top})
        if holders:
            inside += 1
            print(f"drawn marker: {m.group(1)} at ({x}, {y}) {m.group(4)} in {' '.join(holders)}")
    print(f"markers between two nets: {found}, {inside} of them in a drawn window")
