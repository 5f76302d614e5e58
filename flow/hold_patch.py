"""Write the patch that eco/patch_db.py applies for hold buffers: one buffer ahead of each listed register
pin, fed from the net that the pin has now.

Usage: python3 flow/hold_patch.py --pins flow/hold_buffer_pins.txt --cell BUFx2_ASAP7_75t_R --out PATCH
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = []
    cells = []
    for line in open(args.pins):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        instance, slash, pin = line.rpartition("/")
        if not slash or not instance or not pin:
            sys.exit(f"hold_patch.py: FAIL cannot read the pin '{line}'")
        number = len(cells) + 1
        net = f"hold_eco_net_{number}"
        cells.append({"name": f"hold_eco_{number}", "master": args.cell,
                      "pins": {"A": {"instance": instance, "pin": pin}, "Y": {"net": net}}})
        changed.append({"kind": "pin", "instance": instance, "pin": pin, "source": {"net": net}})
    if not cells:
        sys.exit("hold_patch.py: FAIL no pin listed")

    patch = {"added_registers": [], "removed_registers": [], "changed": changed, "cells": cells}
    with open(args.out, "w") as out:
        json.dump(patch, out, indent=2)
    print(f"hold_patch.py: {len(cells)} hold buffers of {args.cell}")


if __name__ == "__main__":
    main()
