"""Scan chain definition of a beryl_btb database for hand-off, traced from the scan ports; run with
openroad -python. With --rst it prints the chain table of a written definition, and plain python3 will do."""

import argparse
import json
import os
import re
import sys

CHAINS = 16
SCAN_CLOCKS = ("clk", "axi_clk")

FORMAT = {
    "chains": "one entry per chain, in the order of the scan ports",
    "scan_in, scan_out": "the ports at the two ends of the chain",
    "length": "scan flops in the chain, which is also the number of shift cycles from scan_in to scan_out",
    "inverting": "true when scan_out carries the complement of the bit shifted in. Every scan flop shifts "
                 "from SI to QN and so inverts",
    "clock_domains": "runs of consecutive flops on one clock, from scan_in to scan_out",
    "lockup_latches": "latches that hold the last bit of one clock's run for the flops of the next clock; "
                      "after_flop counts the flops before the latch",
    "flops": "instance names from scan_in to scan_out, as written in the netlist without the escape character",
    "shift": "inputs held during shift; both scan clocks run in phase at the shift rate",
}


class ChainError(Exception):
    pass


def netlist_name(inst):
    return inst.getName().replace("\\", "")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(iterm):
    """Clock port behind a clock pin, through clock gates, buffers and inverters."""
    for _ in range(32):
        net = iterm.getNet()
        if net is None:
            return ""
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = driver_of(net)
        if driver is None:
            return ""
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            iterm = inst.findITerm("CLK")
        elif re.match(r"(BUF|HB|INV|CKINV)", master):
            iterm = inst.findITerm("A")
        else:
            return ""
    return ""


def trace_chain(block, chain):
    """Elements of one chain from scan_in to scan_out, found by walking back from scan_out."""
    scan_in = f"scan_in[{chain}]"
    scan_out = block.findBTerm(f"scan_out[{chain}]")
    if scan_out is None or block.findBTerm(scan_in) is None:
        raise ChainError(f"chain {chain} has no scan ports")
    net = scan_out.getNet()
    elements = []
    inversions = 0
    visited = set()
    while True:
        if net is None:
            raise ChainError(f"chain {chain} is open after {len(elements)} elements from scan_out")
        if net.getName() in visited:
            raise ChainError(f"chain {chain} closes a loop at net {net.getName()}")
        visited.add(net.getName())
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if scan_in in ports:
            break
        if ports:
            raise ChainError(f"chain {chain} starts at port {ports[0]}, not at {scan_in}")
        driver = driver_of(net)
        if driver is None:
            raise ChainError(f"net {net.getName()} of chain {chain} has no driver")
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDFH") and driver.getMTerm().getName() == "QN":
            elements.append(("flop", inst))
            inversions += 1
            net = inst.findITerm("SI").getNet()
        elif master.startswith("DLL"):
            elements.append(("lockup", inst))
            net = inst.findITerm("D").getNet()
        elif re.match(r"(BUF|HB)", master):
            net = inst.findITerm("A").getNet()
        elif master.startswith("INV"):
            inversions += 1
            net = inst.findITerm("A").getNet()
        else:
            raise ChainError(f"chain {chain} passes through {netlist_name(inst)} ({master}), pin "
                             f"{driver.getMTerm().getName()}")
    elements.reverse()
    return elements, inversions


def describe_chain(block, chain):
    elements, inversions = trace_chain(block, chain)
    flops = []
    domains = []
    lockups = []
    previous = None
    for kind, inst in elements:
        clock = clock_root(inst.findITerm("CLK"))
        if kind == "lockup":
            lockups.append({"instance": netlist_name(inst), "cell": inst.getMaster().getName(),
                            "clock": clock, "after_flop": len(flops)})
            continue
        if clock not in SCAN_CLOCKS:
            raise ChainError(f"flop {netlist_name(inst)} of chain {chain} is clocked by '{clock}'")
        if previous is not None and clock != previous:
            latched = lockups and lockups[-1]["after_flop"] == len(flops) and lockups[-1]["clock"] == previous
            if not latched:
                raise ChainError(f"chain {chain} passes from {previous} to {clock} at flop {len(flops) + 1} "
                                 f"without a lockup latch on {previous}")
        if not domains or domains[-1]["clock"] != clock:
            domains.append({"clock": clock, "flops": 0})
        domains[-1]["flops"] += 1
        flops.append(netlist_name(inst))
        previous = clock
    if not flops:
        raise ChainError(f"chain {chain} holds no scan flop")
    return {"chain": chain, "scan_in": f"scan_in[{chain}]", "scan_out": f"scan_out[{chain}]",
            "length": len(flops), "inverting": inversions % 2 == 1, "clock_domains": domains,
            "lockup_latches": lockups, "flops": flops}


def describe_chains(block):
    chains = [describe_chain(block, chain) for chain in range(CHAINS)]
    scan_flops = {netlist_name(inst) for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("SDFH")}
    chained = [flop for chain in chains for flop in chain["flops"]]
    if len(chained) != len(set(chained)):
        raise ChainError("a scan flop sits in more than one chain")
    left_out = scan_flops - set(chained)
    if left_out:
        raise ChainError(f"{len(left_out)} scan flops are in no chain, for example {sorted(left_out)[0]}")
    return chains


def read_block(path):
    import odb

    if not os.path.isfile(path):
        raise ChainError(f"database {path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise ChainError(f"database {path} holds no block")
    return chip.getBlock()


def chain_table(definition):
    """reStructuredText table of the chains, for the integration notes."""
    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - chain", "     - ports", "     - flops", "     - clocks from scan_in", "     - lockup latches",
             "     - inverts"]
    for chain in definition["chains"]:
        clocks = ", then ".join(f"{run['clock']} ({run['flops']})" for run in chain["clock_domains"])
        latches = ", ".join(f"{latch['instance']} ({latch['clock']}) after flop {latch['after_flop']}"
                            for latch in chain["lockup_latches"])
        lines += [f"   * - {chain['chain']}",
                  f"     - {chain['scan_in']} to {chain['scan_out']}",
                  f"     - {chain['length']}",
                  f"     - {clocks}",
                  f"     - {latches or 'none'}",
                  f"     - {'yes' if chain['inverting'] else 'no'}"]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb")
    parser.add_argument("--out")
    parser.add_argument("--rst", metavar="DEFINITION", help="print the chain table of a written definition")
    args = parser.parse_args()

    if args.rst:
        with open(args.rst) as source:
            print(chain_table(json.load(source)))
        return
    if not args.odb or not args.out:
        parser.error("--odb and --out are needed to trace a definition")

    try:
        block = read_block(args.odb)
        chains = describe_chains(block)
    except ChainError as error:
        print(f"chain definition: FAIL {error}")
        sys.exit(1)

    definition = {
        "design": block.getName(),
        "database": os.path.basename(args.odb),
        "shift": {"scan_en": 1, "test_mode": 1, "clocks": list(SCAN_CLOCKS)},
        "format": FORMAT,
        "chains": chains,
    }
    with open(args.out, "w") as out:
        json.dump(definition, out, indent=1)
        out.write("\n")
    lengths = [chain["length"] for chain in chains]
    lockups = sum(len(chain["lockup_latches"]) for chain in chains)
    print(f"chain definition: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{lockups} lockup latches, written to {args.out}")


if __name__ == "__main__":
    main()
