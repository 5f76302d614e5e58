#!/usr/bin/env python3
"""Cell counts of the synthesized netlist, from the Yosys statistics report."""

import argparse
import re
import sys

MACROS = ("fakeram_256x64", "fakeregfile_128x64", "fakeram7_64x28")


def read_cells(path):
    cells = {}
    with open(path) as report:
        text = report.read()
    top = text.rfind("=== beryl_btb ===")
    if top < 0:
        sys.exit(f"{path}: no statistics for beryl_btb")
    for line in text[top:].splitlines():
        match = re.match(r"\s+(\d+)\s+(\S+)\s+(\S+)$", line)
        if match and ("_ASAP7_" in match.group(3) or match.group(3) in MACROS):
            cells[match.group(3)] = (int(match.group(1)), float(match.group(2)))
    if not cells:
        sys.exit(f"{path}: no cells found")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage")
    parser.add_argument("stat")
    args = parser.parse_args()
    cells = read_cells(args.stat)

    groups = {
        "flops": lambda name: re.match(r"(S?DFF|SDF|ASYNC)", name),
        "clock gates": lambda name: name.startswith("ICG"),
        "macros": lambda name: name in MACROS,
        "SLVT": lambda name: name.endswith("_SL"),
    }
    standard = {name: value for name, value in cells.items() if name not in MACROS}
    total = sum(count for count, _ in standard.values())
    area = sum(cell_area for _, cell_area in standard.values())
    macro_area = sum(cells[name][1] for name in MACROS if name in cells)

    print(f"{args.stage}: {total} standard cells, {area:.1f} um2, macros {macro_area:.1f} um2")
    for label, test in groups.items():
        count = sum(value[0] for name, value in cells.items() if test(name))
        share = f" ({100.0 * count / total:.1f}% of standard cells)" if label != "macros" else ""
        print(f"  {label}: {count}{share}")


if __name__ == "__main__":
    main()
