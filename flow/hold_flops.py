"""Give each register of HOLD_FLOPS the SLVT flavour of its flop. The swap keeps the footprint and the pins,
so every route stays as it is.

Environment: HOLD_FLOPS_INPUT and HOLD_FLOPS_OUTPUT (databases), HOLD_FLOPS (one register to a line).
"""
import os
import re
import sys

from openroad import Design, Tech


def fail(message):
    print(f"Hold flops: FAIL {message}")
    sys.exit(1)


def main():
    for name in ("HOLD_FLOPS_INPUT", "HOLD_FLOPS_OUTPUT", "HOLD_FLOPS"):
        if not os.environ.get(name):
            fail(f"{name} is not set")
    tech = Tech()
    design = Design(tech)
    design.readDb(os.environ["HOLD_FLOPS_INPUT"])
    block = design.getBlock()
    db = block.getDb()

    swapped = 0
    for line in open(os.environ["HOLD_FLOPS"]):
        name = line.strip()
        if not name or name.startswith("#"):
            continue
        inst = block.findInst(re.sub(r"([\[\]])", r"\\\1", name))
        if inst is None:
            fail(f"no register {name}")
        master = inst.getMaster()
        if not master.isSequential():
            fail(f"{name} is not a register")
        if master.getName().endswith("_ASAP7_75t_SL"):
            continue
        faster = db.findMaster(re.sub(r"_ASAP7_75t_(L|R)$", "_ASAP7_75t_SL", master.getName()))
        if faster is None or faster.getWidth() != master.getWidth():
            fail(f"{name} ({master.getName()}) has no SLVT flop of its footprint")
        inst.swapMaster(faster)
        swapped += 1
        print(f"Hold flops: {name} {master.getName()} to {faster.getName()}")
    print(f"Hold flops: {swapped} registers moved to SLVT")
    design.writeDb(os.environ["HOLD_FLOPS_OUTPUT"])


if __name__ == "__main__":
    main()
