"""Draw a placed or routed database as a PNG, with standard cells coloured by unit.

Run with: openroad -python -exit scripts/placement_picture.py --odb DB --png OUT [--scale PX_PER_UM]
"""
import argparse
import struct
import sys
import zlib

import odb

UNIT_COLOURS = [
    ("u_issue", (230, 60, 60)),
    ("u_select", (240, 150, 40)),
    ("u_target", (250, 220, 50)),
    ("u_pred", (160, 90, 200)),
    ("u_stack", (200, 120, 220)),
    ("u_nru", (60, 170, 220)),
    ("u_fill", (40, 120, 40)),
    ("u_predecode", (90, 200, 90)),
    ("u_install", (40, 200, 180)),
    ("u_update", (70, 90, 230)),
    ("u_prefetch", (150, 200, 60)),
    ("u_uncond", (120, 120, 120)),
    ("u_cond", (120, 120, 120)),
    ("u_return", (120, 120, 120)),
    ("u_axi", (240, 110, 160)),
    ("u_tap", (200, 60, 120)),
    ("u_mbist", (170, 40, 90)),
    ("u_walk", (100, 60, 40)),
]
OTHER = (180, 180, 180)
MACRO = (70, 70, 90)
BACKGROUND = (255, 255, 255)
CORE = (235, 235, 235)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def colour_of(inst):
    master = inst.getMaster()
    if master.isBlock():
        return MACRO
    if master.isFiller() or master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER"):
        return None
    name = inst.getName()
    for prefix, colour in UNIT_COLOURS:
        if name.startswith(prefix):
            return colour
    return OTHER


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=3.0)
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    width = int(die.dx() / units * args.scale) + 1
    height = int(die.dy() / units * args.scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour):
        x0 = int((box.xMin() - die.xMin()) / units * args.scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) / units * args.scale))
        y0 = int((box.yMin() - die.yMin()) / units * args.scale)
        y1 = max(y0 + 1, int((box.yMax() - die.yMin()) / units * args.scale))
        for y in range(max(0, y0), min(height, y1)):
            row = (height - 1 - y) * width
            for x in range(max(0, x0), min(width, x1)):
                pixels[3 * (row + x):3 * (row + x) + 3] = bytes(colour)

    fill(core, CORE)
    drawn = 0
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        colour = colour_of(inst)
        if colour is None:
            continue
        fill(inst.getBBox(), colour)
        drawn += 1
    if drawn == 0:
        sys.exit("placement_picture: no placed instance in " + args.odb)
    write_png(args.png, width, height, pixels)
    print(f"placement_picture: {drawn} instances, {width} x {height} pixels, {args.png}")


main()
