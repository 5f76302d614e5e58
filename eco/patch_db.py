"""Copy the new cones of eco/cones.py into a routed database, remove the old cones' dead cells and place
the new cells, with every cell of the database held where it is.

A cone input that the patch names by an old cell's pin is taken from the database's own net at that pin,
or from the nearest net of its buffer tree, so that a new cell does not reach across the die for a signal
that a repair buffer already brings close. A cell that the flow removed, such as a synthesis buffer, is
replaced by its input.

The new cells start where their register is, move to the mean of the pins that they connect, and are
legalized with every other cell locked, after the filler and decap cells around them are taken out. The
gaps are filled again afterwards. Global routing then gives guides to the nets whose pins changed, and pin
access is computed for the new cells, so that flow/drc_repair.py can route those nets alone.

Environment: ECO_INPUT and ECO_OUTPUT (databases), ECO_PATCH (the JSON of eco/cones.py), ECO_NETS (the
nets to route again, one to a line), ECO_REPORT (added and removed cells and the nets), ECO_WINDOW_UM
(the half width of the area cleared of filler cells around each new cell), ECO_THREADS, MIN_ROUTING_LAYER,
MAX_ROUTING_LAYER.
"""
import json
import math
import os
import re
import sys

import odb
from openroad import Design, Tech


def fail(message):
    print(f"ECO patch: FAIL {message}")
    sys.exit(1)


def env(name):
    if name not in os.environ or os.environ[name] == "":
        fail(f"{name} is not set")
    return os.environ[name]


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def is_filler(master):
    return master.getType() in ("CORE_SPACER",) or re.match(r"(FILLER|DECAP)", master.getName()) is not None


def is_buffer(master):
    return re.match(r"BUFx", master.getName()) is not None


def center(iterm):
    inst = iterm.getInst()
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def net_distance(net, point):
    best = math.inf
    for iterm in net.getITerms():
        if iterm.getInst().isPlaced() or iterm.getInst().isFixed():
            x, y = center(iterm)
            best = min(best, abs(x - point[0]) + abs(y - point[1]))
    return best


def main():
    tech = Tech()
    design = Design(tech)
    design.readDb(env("ECO_INPUT"))
    block = design.getBlock()
    db = block.getDb()
    patch = json.load(open(env("ECO_PATCH")))
    report = open(env("ECO_REPORT"), "w")
    window = int(float(env("ECO_WINDOW_UM")) * block.getDbUnitsPerMicron())
    design.evalTclString(f"set_thread_count {env('ECO_THREADS')}")

    if patch["added_registers"] or patch["removed_registers"]:
        fail("the patch adds or removes registers")
    start_pins = {}
    for net in block.getNets():
        start_pins[net.getName()] = sorted((i.getInst().getName(), i.getMTerm().getName()) for i in net.getITerms())

    # the incremental global route follows every change from here
    design.evalTclString(f"set_routing_layers -signal {env('MIN_ROUTING_LAYER')}-{env('MAX_ROUTING_LAYER')}")
    design.evalTclString("global_route -start_incremental")

    # registers and their places
    changed = []
    for item in patch["changed"]:
        if item["kind"] != "pin":
            fail(f"a change of kind {item['kind']} is not handled")
        inst = block.findInst(escaped(item["instance"]))
        if inst is None:
            fail(f"no register {item['instance']} in the database")
        changed.append((inst, item))

    # new cells, at their register first
    new_cells = {}
    new_nets = {}
    anchor = {}
    for cell in patch["cells"]:
        master = db.findMaster(cell["master"])
        if master is None:
            fail(f"no master {cell['master']}")
        if block.findInst(cell["name"]) is not None:
            fail(f"a cell named {cell['name']} exists already")
        inst = odb.dbInst_create(block, master, cell["name"])
        new_cells[cell["name"]] = inst
        for connection in cell["pins"].values():
            if "net" in connection and connection["net"] not in new_nets:
                if block.findNet(connection["net"]) is not None:
                    fail(f"a net named {connection['net']} exists already")
                new_nets[connection["net"]] = odb.dbNet_create(block, connection["net"])
    driver_of = {}
    for cell in patch["cells"]:
        master = db.findMaster(cell["master"])
        for pin, connection in cell["pins"].items():
            if "net" in connection and master.findMTerm(pin).getIoType() == "OUTPUT":
                driver_of[connection["net"]] = cell
    register_of = {}
    for inst, item in changed:
        stack = [item["source"]]
        while stack:
            source = stack.pop()
            cell = driver_of.get(source.get("net"))
            if cell is None or cell["name"] in register_of:
                continue
            register_of[cell["name"]] = inst
            stack.extend(cell["pins"].values())
    for name, inst in new_cells.items():
        register = register_of.get(name)
        if register is None:
            fail(f"{name} feeds no changed register")
        x, y = register.getLocation()
        anchor[name] = (x, y)
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")

    def resolve(source, point):
        if "net" in source:
            return new_nets[source["net"]]
        if "const" in source:
            fail("constant inputs are not handled")
        if "port" in source:
            bterm = block.findBTerm(escaped(source["port"]))
            if bterm is None:
                fail(f"no port {source['port']}")
            net = bterm.getNet()
        else:
            inst = block.findInst(escaped(source["instance"]))
            if inst is None:
                if "input" in source:
                    return resolve(source["input"], point)
                fail(f"no cell {source['instance']} in the database, and no input to take instead")
            net = inst.findITerm(source["pin"]).getNet()
            if net is None:
                fail(f"{source['instance']}/{source['pin']} has no net")
        # the nearest net of the same buffer tree
        best, best_distance = net, net_distance(net, point)
        stack = [net]
        seen = {net.getName()}
        while stack:
            current = stack.pop()
            for iterm in current.getITerms():
                load = iterm.getInst()
                if iterm.isInputSignal() and is_buffer(load.getMaster()):
                    for output in load.getITerms():
                        if output.isOutputSignal() and output.getNet() is not None:
                            out_net = output.getNet()
                            if out_net.getName() in seen or out_net.getSigType() == "CLOCK":
                                continue
                            seen.add(out_net.getName())
                            stack.append(out_net)
                            distance = net_distance(out_net, point)
                            if distance < best_distance:
                                best, best_distance = out_net, distance
        return best

    # connections of the new cells
    for cell in patch["cells"]:
        inst = new_cells[cell["name"]]
        for pin, source in cell["pins"].items():
            iterm = inst.findITerm(pin)
            if iterm is None:
                fail(f"{cell['master']} has no pin {pin}")
            iterm.connect(resolve(source, anchor[cell["name"]]))
    for inst in new_cells.values():
        for master_term in inst.getMaster().getMTerms():
            if master_term.getSigType() == "POWER":
                inst.findITerm(master_term.getName()).connect(block.findNet("VDD"))
            elif master_term.getSigType() == "GROUND":
                inst.findITerm(master_term.getName()).connect(block.findNet("VSS"))

    # the registers onto their new cones, and the old cones' dead cells out
    removed = []
    removed_nets = []
    for inst, item in changed:
        iterm = inst.findITerm(item["pin"])
        old_net = iterm.getNet()
        x, y = inst.getLocation()
        iterm.disconnect()
        iterm.connect(resolve(item["source"], (x, y)))
        stack = [old_net]
        while stack:
            net = stack.pop()
            if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                continue
            loads = [i for i in net.getITerms() if i.isInputSignal()]
            if loads or net.getBTerms():
                continue
            drivers = [i.getInst() for i in net.getITerms() if i.isOutputSignal()]
            for driver in drivers:
                master = driver.getMaster()
                if master.isSequential() or master.isBlock():
                    fail(f"the old cone of {item['instance']} ends at {driver.getName()}, which would be left unread")
                stack.extend(i.getNet() for i in driver.getITerms() if i.isInputSignal())
                removed.append((driver.getName(), master.getName()))
                odb.dbInst_destroy(driver)
            removed_nets.append(net.getName())
            odb.dbNet_destroy(net)

    # places: the mean of each new cell's connected pins, twice
    for _ in range(2):
        for name, inst in new_cells.items():
            points = []
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND"):
                    continue
                for other in net.getITerms():
                    if other.getInst() != inst:
                        points.append(center(other))
            if points:
                x = sum(p[0] for p in points) / len(points)
                y = sum(p[1] for p in points) / len(points)
                inst.setLocation(int(x - inst.getMaster().getWidth() / 2), int(y - inst.getMaster().getHeight() / 2))

    # room for them: the filler and decap cells around each new cell
    fill_masters = sorted({i.getMaster().getName() for i in block.getInsts() if is_filler(i.getMaster())})
    fillers_removed = 0
    for name, inst in new_cells.items():
        x, y = inst.getLocation()
        for other in list(block.getInsts()):
            box = other.getBBox()
            if (is_filler(other.getMaster()) and box.xMax() > x - window and box.xMin() < x + window
                    and box.yMax() > y - window and box.yMin() < y + window):
                odb.dbInst_destroy(other)
                fillers_removed += 1

    status = {}
    for inst in block.getInsts():
        if inst.getName() not in new_cells:
            status[inst.getName()] = inst.getPlacementStatus()
            inst.setPlacementStatus("LOCKED")
    design.evalTclString("detailed_placement")
    for inst in block.getInsts():
        if inst.getName() in status:
            inst.setPlacementStatus(status[inst.getName()])
    design.evalTclString("check_placement")
    moved = []
    for name, inst in new_cells.items():
        x, y = inst.getLocation()
        moved.append(f"{name} {inst.getMaster().getName()} at {x / 1000:.3f} {y / 1000:.3f} {inst.getOrient()}")

    # guides for the changed nets, access points for the new pins
    rerouted = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        pins = sorted((i.getInst().getName(), i.getMTerm().getName()) for i in net.getITerms())
        if start_pins.get(net.getName()) != pins:
            rerouted.append(net.getName())
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
    design.evalTclString("global_route -end_incremental")
    for name in rerouted:
        if not block.findNet(name).getGuides():
            fail(f"net {name} has no guides after global routing")
    design.evalTclString("pin_access")

    # gaps filled again
    design.evalTclString(f"filler_placement {{{' '.join(fill_masters)}}}")
    design.evalTclString("global_connect")

    with open(env("ECO_NETS"), "w") as out:
        for name in rerouted:
            out.write(name + "\n")
    for line in moved:
        print(f"ECO patch: added {line}", file=report)
    for name, master in removed:
        print(f"ECO patch: removed {name} {master}", file=report)
    for name in removed_nets:
        print(f"ECO patch: removed net {name}", file=report)
    for name in rerouted:
        print(f"ECO patch: net to route again {name}", file=report)
    summary = (f"ECO patch: {len(new_cells)} cells added, {len(removed)} cells removed, {len(rerouted)} nets to "
               f"route again, {fillers_removed} filler and decap cells taken out around the new cells")
    print(summary, file=report)
    report.close()
    print(open(env("ECO_REPORT")).read())
    design.writeDb(env("ECO_OUTPUT"))


if __name__ == "__main__":
    main()
