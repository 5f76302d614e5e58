"""Route the nets of an ECO with every other wire held, and keep their spacing to the held wires.

The nets are routed as flow/drc_repair.py routes them: every other routed signal net is held as special
wiring of its own shapes, so that the router routes and checks the chosen nets alone. The router does not
keep the corner spacing of M2 and M3 to such shapes (runs/route-17.rst), and the first route of eco-1 left
six M3 corner spacings against held wires. So after each round the router's checker reads every tile that a
routed net crosses, in a session of its own with all wires back in place, and both nets of each marker
between two nets are routed again in the next round, the held one now among the router's own, so that the
router keeps their spacing. Two other ways failed on eco-1: given back to the router with its wire in place,
the held net of a marker was left open, six nets in all; and a routing obstruction around each marker on its
layer left the same six markers. Rounds end when no marker between two nets touches a routed net, and the
script fails if ECO_ROUTE_ROUNDS are not enough.

Environment: ECO_ROUTE_INPUT and ECO_ROUTE_OUTPUT (databases), ECO_ROUTE_NETS (one net to a line),
ECO_ROUTE_WORK (a folder for the DEF and the checker's reports), ECO_ROUTE_THREADS, ECO_ROUTE_LAST_PASS (the
router's last pass, counted from 0), ECO_ROUTE_ROUNDS, ECO_ROUTE_REPORT (the nets of each round and the
markers left).
"""
import os
import shutil
import subprocess
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from drc_repair import patches  # noqa: E402
from drc_markers import SUPPLY, read_report  # noqa: E402

TILE_UM = 16
OVERLAP_UM = 0.5


def fail(message):
    print(f"ECO route: FAIL {message}")
    sys.exit(1)


def env(name):
    if not os.environ.get(name):
        fail(f"{name} is not set")
    return os.environ[name]


def wire_shapes(wire):
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    while itr.getNextPath(path):
        shape = odb.dbWirePathShape()
        while itr.getNextShape(shape):
            yield shape.shape


def hold(block, free, rects):
    """every routed signal net outside free becomes special wiring of its own shapes"""
    db_tech = block.getTech()
    held = []
    for net in block.getNets():
        if net.getName() in free or net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            continue
        swire = odb.dbSWire_create(net, "ROUTED")
        for s in wire_shapes(wire):
            if s.isVia():
                x, y = s.getViaXY()
                via = s.getTechVia() if s.getTechVia() is not None else s.getVia()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox_create(swire, s.getTechLayer(), s.xMin(), s.yMin(), s.xMax(), s.yMax(), "NONE")
        for layer, x1, y1, x2, y2 in rects.get(net.getName(), []):
            odb.dbSBox_create(swire, db_tech.findLayer(layer), x1, y1, x2, y2, "NONE")
        # the router reads the guides of every net and stops on those of a net it does not route
        guides = []
        for guide in net.getGuides():
            b = guide.getBox()
            guides.append((guide.getLayer(), guide.getViaLayer(), odb.Rect(b.xMin(), b.yMin(), b.xMax(), b.yMax()),
                           guide.isCongested(), guide.isConnectedToTerm(), guide.isJumper()))
        net.clearGuides()
        wire.detach()
        net.setSpecial()
        held.append((net, wire, guides))
    return held


def release(held):
    for net, wire, guides in held:
        net.destroySWires()
        net.clearSpecial()
        wire.attach(net)
        for layer, via_layer, box, congested, to_term, jumper in guides:
            guide = odb.dbGuide.create(net, layer, via_layer, box, congested)
            guide.setIsConnectedToTerm(to_term)
            guide.setIsJumper(jumper)


def tiles(block, nets):
    """the checker's tiles that the wires of the nets cross"""
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    step = TILE_UM * dbu
    overlap = int(OVERLAP_UM * dbu)
    found = set()
    for net in nets:
        wire = net.getWire()
        if wire is None:
            continue
        for s in wire_shapes(wire):
            for i in range(int((s.xMin() - die.xMin()) // step), int((s.xMax() - die.xMin()) // step) + 1):
                for j in range(int((s.yMin() - die.yMin()) // step), int((s.yMax() - die.yMin()) // step) + 1):
                    found.add((i, j))
    boxes = []
    for i, j in sorted(found):
        x, y = die.xMin() + i * step, die.yMin() + j * step
        boxes.append((max(die.xMin(), x - overlap), max(die.yMin(), y - overlap),
                      min(die.xMax(), x + step + overlap), min(die.yMax(), y + step + overlap)))
    return boxes


def check(database, boxes, names, work, label):
    """markers between two nets of which one is in names, in a session of its own on the written database"""
    script = os.path.join(work, f"{label}.tcl")
    reports = []
    with open(script, "w") as tcl:
        tcl.write(f"read_db {database}\n")
        for index, box in enumerate(boxes):
            report = os.path.join(work, f"{label}_tile_{index}.rpt")
            if os.path.exists(report):
                os.remove(report)
            reports.append(report)
            tcl.write(f"drt::check_drc -box {{{' '.join(str(v) for v in box)}}} -output_file {report}\n")
            # a tile without markers may leave no report
            tcl.write(f"if {{![file exists {report}]}} {{ close [open {report} w] }}\n")
    log = os.path.join(work, f"{label}_check.log")
    status = subprocess.run(["openroad", "-exit", "-no_init", "-threads", env("ECO_ROUTE_THREADS"), script],
                            stdout=open(log, "w"), stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"the router's checker stopped, see {log}")
    markers = set()
    for report in reports:
        if not os.path.exists(report):
            fail(f"no report {report}")
        markers.update(read_report(report))
    found = []
    for kind, layer, box, sources in sorted(markers):
        marker_nets = sorted({s.split(":", 1)[1] for s in sources if s.startswith("net:")} - SUPPLY)
        if len(marker_nets) >= 2 and names & set(marker_nets):
            found.append((kind, layer, box, marker_nets))
    return found


def route_round(source, target, ripped_file, routed_file, tiles_file, work, label):
    """one round in a session of its own: the router's state does not survive a second detailed_route
    in one session (DRT-0053, nets left without a wire)"""
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    design.evalTclString(f"set_thread_count {env('ECO_ROUTE_THREADS')}")
    ripped = set(open(ripped_file).read().split())
    for name in ripped:
        net = block.findNet(name)
        if net is None:
            fail(f"no net {name}")
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            fail(f"{name} is a supply net")
    def_file = os.path.join(work, f"{label}_input.def")
    design.evalTclString(f"write_def {def_file}")
    rects = patches(def_file)
    os.remove(def_file)
    held = hold(block, ripped, rects)
    for name in sorted(ripped):
        net = block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    print(f"ECO route: {label}, {len(ripped)} nets routed, {len(held)} held")
    # The pins keep the access points of the ECO's placement step; computed again with the held nets
    # special, their update stops the router (flow/drc_repair.py).
    design.evalTclString(f"detailed_route -output_drc {os.path.join(work, label + '.rpt')} "
                         f"-droute_end_iter {env('ECO_ROUTE_LAST_PASS')} -no_pin_access -verbose 1")
    release(held)
    unrouted = [n for n in ripped if block.findNet(n).getWire() is None]
    if unrouted:
        fail(f"{len(unrouted)} nets left without a wire: {' '.join(sorted(unrouted)[:10])}")
    routed = [block.findNet(n) for n in open(routed_file).read().split()]
    with open(tiles_file, "w") as out:
        for box in tiles(block, routed):
            out.write(" ".join(str(v) for v in box) + "\n")
    design.writeDb(target)


def main():
    # a round runs in a child session, which ECO_ROUTE_ROUND marks
    if os.environ.get("ECO_ROUTE_ROUND"):
        if len(sys.argv) != 8:
            fail(f"a round takes 7 arguments, not {len(sys.argv) - 1}")
        route_round(*sys.argv[1:])
        return
    work = env("ECO_ROUTE_WORK")
    os.makedirs(work, exist_ok=True)
    report = open(env("ECO_ROUTE_REPORT"), "w")
    ripped = {line.strip() for line in open(env("ECO_ROUTE_NETS")) if line.strip()}
    if not ripped:
        fail("no net to route")
    first = len(ripped)
    routed = set()
    source = env("ECO_ROUTE_INPUT")
    rounds = int(env("ECO_ROUTE_ROUNDS"))
    for round_number in range(1, rounds + 1):
        label = f"round_{round_number}"
        routed |= ripped
        ripped_file = os.path.join(work, f"{label}_nets.txt")
        routed_file = os.path.join(work, f"{label}_routed.txt")
        tiles_file = os.path.join(work, f"{label}_tiles.txt")
        open(ripped_file, "w").write("\n".join(sorted(ripped)) + "\n")
        open(routed_file, "w").write("\n".join(sorted(routed)) + "\n")
        target = os.path.join(work, f"{label}.odb")
        log = os.path.join(work, f"{label}.log")
        status = subprocess.run(["openroad", "-python", "-exit", os.path.abspath(__file__), source, target,
                                 ripped_file, routed_file, tiles_file, work, label],
                                env=dict(os.environ, ECO_ROUTE_ROUND=str(round_number)),
                                stdout=open(log, "w"), stderr=subprocess.STDOUT).returncode
        if status != 0:
            fail(f"round {round_number} of the router stopped, see {log}")
        print(f"ECO route: round {round_number}, {len(ripped)} nets routed", file=report)
        boxes = [line.split() for line in open(tiles_file) if line.strip()]
        markers = check(target, boxes, routed, work, label)
        for kind, layer, box, nets in markers:
            print(f"ECO route: round {round_number} marker {kind} on {layer} at ({box[0]:.3f}, {box[1]:.3f}) "
                  f"{' '.join(nets)}", file=report)
        report.flush()
        source = target
        if not markers:
            break
        if round_number == rounds:
            report.close()
            print(open(env("ECO_ROUTE_REPORT")).read())
            fail(f"{len(markers)} markers between two nets left after {rounds} rounds")
        # Both nets of every marker are routed again, the held one now among the router's own.
        ripped = {n for _, _, _, nets in markers for n in nets}
        # The sign-off configuration bounds the nets routed again by twice the nets given here.
        if len(routed | ripped) > 2 * first:
            fail(f"{len(routed | ripped) - first} held nets would be taken into the route, more than the "
                 f"{first} nets given")
    print(f"ECO route: {len(routed)} nets routed, {len(routed) - first} of them held nets beside a marker",
          file=report)
    report.close()
    print(open(env("ECO_ROUTE_REPORT")).read())
    shutil.copyfile(source, env("ECO_ROUTE_OUTPUT"))


if __name__ == "__main__":
    main()
