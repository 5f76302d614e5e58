"""Changed registers and their new fan-in cones, from two synthesized netlists of the flow.

ABC restructures the whole block whenever any of it changes, so the two netlists are compared by function,
not by structure. Registers, macros and ports are matched by name and their outputs take the same random
words in both netlists; every net is then simulated on those words from the Liberty functions. A register,
macro or output port whose input simulates differently has changed. Its new cone is copied from the new
netlist, back to the nearest nets that equal a net of the old netlist, so that logic which both share is
used as it stands in the database. Such a cut is taken only where the two nets are proved equal, by every
value of their joint support (at most SUPPORT_LIMIT leaves); otherwise the copy goes on to the cell's
inputs.

The search for changed registers rests on the random words alone: a change that shows on none of them
is missed, and the equivalence checks of the sign-off, which compare the final netlist with the new
netlist and the new RTL, would then fail.

Writes a JSON patch for eco/patch_db.py and prints a summary.
"""
import argparse
import glob
import gzip
import json
import os
import random
import re
import sys
from collections import defaultdict

WORDS = 4096
SUPPORT_LIMIT = 20


def fail(message):
    print(f"eco cones: FAIL {message}")
    sys.exit(1)


# Liberty

def read_liberty(paths):
    """cell -> inputs, outputs, output functions, and whether it is a register or a clock gate"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            depth = 0
            cell = None
            cell_depth = 0
            pin = None
            pin_depth = 0
            for line in text:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", stripped)
                if match and cell is None:
                    cell = match.group(1)
                    cell_depth = depth
                    cells[cell] = {"inputs": [], "outputs": [], "functions": {}, "sequential": False,
                                   "gate": False}
                elif cell is not None:
                    match = re.match(r"(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", stripped)
                    if match and pin is None:
                        pin = match.group(2)
                        pin_depth = depth
                    match = re.match(r"direction\s*:\s*(\w+)", stripped)
                    if match and pin is not None:
                        kind = "outputs" if match.group(1) == "output" else "inputs"
                        if pin not in cells[cell][kind]:
                            cells[cell][kind].append(pin)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                    if match and pin is not None:
                        cells[cell]["functions"][pin] = match.group(1)
                    if re.match(r"(ff|latch|ff_bank|latch_bank)\s*\(", stripped):
                        cells[cell]["sequential"] = True
                    if stripped.startswith("clock_gating_integrated_cell"):
                        cells[cell]["gate"] = True
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def compile_function(text, inputs):
    """a Liberty function as a Python expression over the input names"""
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("'", "")
    for token in re.findall(r"[A-Za-z_]\w*", expression):
        if token not in inputs:
            raise ValueError(f"unknown pin {token} in '{text}'")
    expression = re.sub(r"\b([01])\b", lambda m: "-1" if m.group(1) == "1" else "0", expression)
    return compile(expression.strip(), text, "eval")


# netlists

def parse_identifier(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def normalise(text):
    text = text.strip()
    match = re.fullmatch(r"1'h([01])|1'b([01])", text)
    if match:
        return "1'b" + (match.group(1) or match.group(2))
    return parse_identifier(text)


def split_connection(text):
    """the nets of one pin connection, most significant first"""
    text = text.strip()
    if text.startswith("{"):
        parts = re.findall(r"\\\S+\s|[^\s,{}]+", text[1:-1])
        return [normalise(part) for part in parts if part.strip()]
    return [normalise(text)]


def base_pin(pin):
    return re.sub(r"\[\d+\]$", "", pin)


class Netlist:
    def __init__(self, path, library):
        self.library = library
        text = open(path).read()
        module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if not module:
            fail(f"{path}: no module")
        body = re.sub(r"\(\*.*?\*\)", "", module.group(3), flags=re.S)
        if re.search(r"^\s*assign\s", body, re.M):
            fail(f"{path}: assign statements are not read")
        self.ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
            for name in names.split(","):
                name = parse_identifier(name)
                if width:
                    high, low = [int(x) for x in re.findall(r"\d+", width)]
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        self.cells = {}
        instance = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
        for master, name, connections in instance.findall(body):
            if master in ("input", "output", "wire", "reg"):
                continue
            if master not in library:
                fail(f"{path}: cell {master} is not in the Liberty files")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", connections):
                nets = split_connection(net)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, bit in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = bit
            self.cells[parse_identifier(name)] = (master, pins)

        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for name, (master, pins) in self.cells.items():
            outputs = library[master]["outputs"]
            for pin, net in pins.items():
                if net.startswith("1'b"):
                    continue
                if base_pin(pin) in outputs:
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def boundary(self, master):
        """registers, latches and macros end a cone; clock gates do not"""
        cell = self.library[master]
        return (cell["sequential"] and not cell["gate"]) or master.startswith("fake")

    def leaf(self, net):
        """the name by which a cone's input is matched between the netlists, or None inside a cone"""
        if net.startswith("1'b"):
            return None
        driver = self.driver.get(net)
        if driver is None:
            fail(f"net {net} has no driver")
        if driver[0] == "port":
            return "port " + driver[1]
        name, pin = driver
        if self.boundary(self.cells[name][0]):
            return f"cell {name}/{pin}"
        return None

    def inputs(self, name):
        master, pins = self.cells[name]
        return [(pin, net) for pin, net in sorted(pins.items()) if base_pin(pin) in self.library[master]["inputs"]]


class Simulator:
    """bit-parallel values of every net on the same leaf words in both netlists"""

    def __init__(self, library, seed):
        self.library = library
        self.random = random.Random(seed)
        self.leaf_words = {}
        self.compiled = {}

    def leaf_word(self, leaf):
        if leaf not in self.leaf_words:
            self.leaf_words[leaf] = self.random.getrandbits(WORDS)
        return self.leaf_words[leaf]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            cell = self.library[master]
            if cell["gate"]:
                # the gated clock, as the clock and its enables
                self.compiled[key] = compile("CLK & (ENA | SE)", master, "eval")
            elif pin in cell["functions"]:
                self.compiled[key] = compile_function(cell["functions"][pin], cell["inputs"])
            else:
                fail(f"{master}/{pin} has no function")
        return self.compiled[key]

    def evaluate(self, netlist, nets, leaf_value=None):
        """values of the given nets; leaf_value(leaf) overrides the random leaf words"""
        mask = (1 << WORDS) - 1 if leaf_value is None else None
        values = {}
        stack = list(nets)
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            if net.startswith("1'b"):
                values[net] = -1 if net.endswith("1") else 0
                stack.pop()
                continue
            leaf = netlist.leaf(net)
            if leaf is not None:
                values[net] = self.leaf_word(leaf) if leaf_value is None else leaf_value(leaf)
                stack.pop()
                continue
            name, pin = netlist.driver[net]
            inputs = netlist.inputs(name)
            missing = [n for _, n in inputs if n not in values]
            if missing:
                stack.extend(missing)
                continue
            master = netlist.cells[name][0]
            scope = {base_pin(p): values[n] for p, n in inputs}
            values[net] = eval(self.function(master, pin), {}, scope)
            if mask is not None:
                values[net] &= mask
            stack.pop()
        return values


def support(netlist, net):
    leaves = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen or current.startswith("1'b"):
            continue
        seen.add(current)
        leaf = netlist.leaf(current)
        if leaf is not None:
            leaves.add(leaf)
            continue
        name, _ = netlist.driver[current]
        stack.extend(n for _, n in netlist.inputs(name))
    return leaves


def proved_equal(simulator, old, old_net, new, new_net):
    """every value of the joint support, as bit-parallel words"""
    leaves = sorted(support(old, old_net) | support(new, new_net))
    if len(leaves) > SUPPORT_LIMIT:
        return False
    count = 1 << len(leaves)
    full = (1 << count) - 1
    words = {}
    for index, leaf in enumerate(leaves):
        period = 1 << index
        block = ((1 << period) - 1) << period
        word = 0
        for start in range(0, count, 2 * period):
            word |= block << start
        words[leaf] = word & full
    value = lambda leaf: words[leaf]
    old_value = simulator.evaluate(old, [old_net], value)[old_net] & full
    new_value = simulator.evaluate(new, [new_net], value)[new_net] & full
    return old_value == new_value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of the copied cells and nets")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    paths = []
    for pattern in args.liberty:
        found = sorted(glob.glob(pattern))
        if not found:
            fail(f"no Liberty file matches {pattern}")
        paths.extend(found)
    library = read_liberty(paths)
    old = Netlist(args.old, library)
    new = Netlist(args.new, library)
    print(f"eco cones: old netlist {len(old.cells)} cells, new netlist {len(new.cells)} cells")
    if set(old.ports) != set(new.ports):
        fail("the ports differ")

    simulator = Simulator(library, args.seed)
    old_values = simulator.evaluate(old, list(old.driver) + list(old.loads))
    new_values = simulator.evaluate(new, list(new.driver) + list(new.loads))

    # registers, macros and output ports, matched by name
    old_boundary = {n for n, (m, _) in old.cells.items() if old.boundary(m)}
    new_boundary = {n for n, (m, _) in new.cells.items() if new.boundary(m)}
    added = sorted(new_boundary - old_boundary)
    removed = sorted(old_boundary - new_boundary)
    changed = []
    for name in sorted(new_boundary & old_boundary):
        old_master, old_pins = old.cells[name]
        new_master, new_pins = new.cells[name]
        if old_master != new_master:
            changed.append({"kind": "master", "instance": name, "old": old_master, "new": new_master})
            continue
        for pin, net in new.inputs(name):
            if old_values[old_pins[pin]] != new_values[net]:
                changed.append({"kind": "pin", "instance": name, "pin": pin, "net": net})
    for port, direction in sorted(new.ports.items()):
        if direction == "output" and old_values[port] != new_values[port]:
            changed.append({"kind": "port", "port": port, "net": port})

    # old nets by value, as candidates for the cuts
    old_by_value = defaultdict(list)
    for net, driver in old.driver.items():
        old_by_value[old_values[net]].append(net)

    cells = {}
    nets = {}
    proofs = []

    def existing(net):
        driver = old.driver[net]
        if driver[0] == "port":
            return {"port": driver[1]}
        found = {"instance": driver[0], "pin": driver[1]}
        # the flow removes synthesis buffers, so a buffer carries its input as the fallback
        master = old.cells[driver[0]][0]
        if master.startswith("BUFx"):
            found["input"] = existing(old.inputs(driver[0])[0][1])
        return found

    def endpoint(net):
        if net.startswith("1'b"):
            return {"const": int(net[-1])}
        leaf = new.leaf(net)
        if leaf is not None:
            kind, where = leaf.split(" ", 1)
            if kind == "port":
                return {"port": where}
            name, pin = where.rsplit("/", 1)
            if name not in old.cells:
                fail(f"the new cone reaches {name}, which the old netlist lacks")
            return {"instance": name, "pin": pin}
        for candidate in old_by_value.get(new_values[net], []):
            if proved_equal(simulator, old, candidate, new, net):
                proofs.append((net, candidate))
                return existing(candidate)
        name, pin = new.driver[net]
        master, pins = new.cells[name]
        if name not in cells:
            cells[name] = None
            connections = {}
            for cell_pin, cell_net in sorted(pins.items()):
                if base_pin(cell_pin) in library[master]["outputs"]:
                    connections[cell_pin] = {"net": args.prefix + "_" + cell_net.strip("_\\ ").replace(".", "_")}
                    nets[cell_net] = connections[cell_pin]["net"]
                else:
                    connections[cell_pin] = endpoint(cell_net)
            cells[name] = {"name": args.prefix + "_" + name.strip("_\\ ").replace(".", "_"), "master": master,
                           "pins": connections}
        return {"net": nets[net]}

    for item in changed:
        if item["kind"] in ("pin", "port"):
            item["source"] = endpoint(item["net"])

    # the old cones' cells that feed nothing else, before the database's own buffers
    old_dead = set()
    for item in changed:
        if item["kind"] != "pin":
            continue
        stack = [old.cells[item["instance"]][1][item["pin"]]]
        while stack:
            current = stack.pop()
            driver = old.driver.get(current)
            if driver is None or driver[0] == "port":
                continue
            name = driver[0]
            master, pins = old.cells[name]
            if old.boundary(master) or name in old_dead:
                continue
            loads = [load for out_pin, out_net in pins.items() if base_pin(out_pin) in library[master]["outputs"]
                     for load in old.loads[out_net]]
            if all(load[0] in old_dead or (load[0] == item["instance"] and load[1] == item["pin"])
                   for load in loads):
                old_dead.add(name)
                stack.extend(n for _, n in old.inputs(name))

    # the most nets that the ECO can route again: the new cells' outputs, the existing nets that they or a
    # changed pin read, and one net for each input pin of the old cones' cells
    read = set()
    for cell in cells.values():
        for connection in cell["pins"].values():
            if "instance" in connection or "port" in connection:
                read.add(json.dumps(connection, sort_keys=True))
    for item in changed:
        if "instance" in item.get("source", {}) or "port" in item.get("source", {}):
            read.add(json.dumps(item["source"], sort_keys=True))
    old_inputs = [n for name in old_dead for _, n in old.inputs(name)
                  if not n.startswith("1'b") and old.driver.get(n, ("",))[0] not in old_dead]
    net_bound = len(nets) + len(read) + len(old_inputs)

    patch = {"changed": changed, "added_registers": added, "removed_registers": removed,
             "cells": list(cells.values()), "cuts": [{"new": n, "old": o} for n, o in proofs],
             "old_cone_cells": sorted(old_dead)}
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        json.dump(patch, out, indent=1)

    for item in changed:
        where = item.get("instance", item.get("port"))
        print(f"eco cones: changed {item['kind']} {where} {item.get('pin', '')} from {item.get('source', item.get('new'))}")
    for cell in cells.values():
        print(f"eco cones: new cell {cell['name']} {cell['master']} "
              + " ".join(f"{p}={list(e.values())}" for p, e in cell["pins"].items()))
    for new_net, old_net in proofs:
        print(f"eco cones: cut at {new_net}, equal to {old_net} of the old netlist")
    for name in sorted(old_dead):
        print(f"eco cones: old cone cell {name} {old.cells[name][0]}")
    print(f"eco cones: {len(changed)} changed points, {len(cells)} new cells, {len(proofs)} cuts, "
          f"{len(old_dead)} old cone cells, {len(added)} registers added, {len(removed)} registers removed, "
          f"at most {net_bound} nets to route again ({len(nets)} new, {len(read)} read by the new cells, "
          f"{len(old_inputs)} input pins of the old cone cells)")
    if added or removed:
        fail("registers were added or removed: " + " ".join(added + removed)[:400])
    if any(item["kind"] == "master" for item in changed):
        fail("a register changed its cell")


if __name__ == "__main__":
    main()
