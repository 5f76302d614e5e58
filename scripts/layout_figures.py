"""Utilization, SLVT share, scan chain lengths and placed cell count of a beryl_btb database, against their
targets; run with openroad -python."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import chain_def  # noqa: E402  chains traced from the scan ports

# The outline is sized for 53% at RTL freeze. Scan flops and placement repair may add up to 12 points.
UTILIZATION_PCT = (50.0, 65.0)
SLVT_LIMIT_PCT = 25.0
CHAIN_SPREAD = 1
PLANNED_CELLS = 50000


def kind_of(master):
    name = master.getName()
    if master.isBlock():
        return "macro"
    if master.getType() == "CORE_WELLTAP":
        return "tap"
    if master.isFiller() or name.startswith(("FILLER", "DECAP")):
        return "fill"
    return "cell"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    args = parser.parse_args()

    try:
        block = chain_def.read_block(args.odb)
    except chain_def.ChainError as error:
        print(f"layout figures: FAIL {error}")
        sys.exit(1)
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    if core_area <= 0:
        print(f"layout figures: FAIL {args.odb} has no core area")
        sys.exit(1)

    area = {"cell": 0.0, "tap": 0.0, "macro": 0.0, "fill": 0.0}
    cells = 0
    slvt = 0
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = kind_of(master)
        area[kind] += master.getWidth() * master.getHeight() / dbu / dbu
        if kind != "cell":
            continue
        cells += 1
        if master.getName().endswith("_ASAP7_75t_SL"):
            slvt += 1
        if not inst.isPlaced():
            unplaced += 1
    if cells == 0:
        print(f"layout figures: FAIL {args.odb} holds no standard cell")
        sys.exit(1)

    rows = []
    utilization = 100.0 * (area["cell"] + area["tap"] + area["macro"]) / core_area
    rows.append(("utilization", f"{utilization:.1f}%", f"{UTILIZATION_PCT[0]:.0f} to {UTILIZATION_PCT[1]:.0f}%",
                 UTILIZATION_PCT[0] <= utilization <= UTILIZATION_PCT[1],
                 f"cells {area['cell']:.0f}, taps {area['tap']:.0f}, macros {area['macro']:.0f} um2 "
                 f"over {core_area:.0f} um2"))

    share = 100.0 * slvt / cells
    rows.append(("SLVT share", f"{share:.1f}%", f"at most {SLVT_LIMIT_PCT:.0f}%", share <= SLVT_LIMIT_PCT,
                 f"{slvt} of {cells} standard cells"))

    try:
        chains = chain_def.describe_chains(block)
        lengths = [chain["length"] for chain in chains]
        latches = sum(len(chain["lockup_latches"]) for chain in chains)
        rows.append(("scan chain lengths", f"{min(lengths)} to {max(lengths)}", f"differ by at most {CHAIN_SPREAD}",
                     max(lengths) - min(lengths) <= CHAIN_SPREAD,
                     f"{len(chains)} chains, {sum(lengths)} flops, {latches} lockup latches"))
    except chain_def.ChainError as error:
        rows.append(("scan chain lengths", "not traced", f"differ by at most {CHAIN_SPREAD}", False, str(error)))

    # the planned count is an estimate, so only an unplaced cell fails this row
    rows.append(("placed cells", f"{cells - unplaced}", f"every cell placed, about {PLANNED_CELLS} planned",
                 unplaced == 0, f"without fill, decap and tap cells, {unplaced} unplaced"))

    print(f"layout figures of {args.odb}")
    print(f"{'figure':<20} {'value':>12}  {'target':<40} {'result':<6} detail")
    for name, value, target, passed, detail in rows:
        print(f"{name:<20} {value:>12}  {target:<40} {'pass' if passed else 'FAIL':<6} {detail}")
    missed = [row[0] for row in rows if not row[3]]
    if missed:
        print(f"layout figures: FAIL {', '.join(missed)}")
        sys.exit(1)
    print("layout figures: PASS")


if __name__ == "__main__":
    main()
