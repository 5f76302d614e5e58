"""Static IR estimate of the supply grid of a beryl_btb database, run with openroad -python."""

import argparse
import bisect
import collections
import json
import sys

import numpy as np
import odb

# ohms per square and per cut, as sign-off takes them (the platform's setRC values; M8 and M9 as M7)
SHEET = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463, "M6": 0.380, "M7": 0.401,
         "M8": 0.401, "M9": 0.401}
CUT = {"M1": 17.2, "M2": 17.2, "M3": 17.2, "M4": 11.8, "M5": 11.8, "M6": 8.2, "M7": 8.2, "M8": 6.3}
STRAP_LAYERS = ("M2", "M5", "M6", "M7", "M8", "M9")

# M1 and M2 rails lie on top of each other, joined by via arrays along their whole length, so they are
# taken as one rail of both layers' conductance.
RAIL_SHEET = 1.0 / (1.0 / SHEET["M1"] + 1.0 / SHEET["M2"])

SUPPLY_V = 0.63
MACRO_MW = {"fakeram_256x64": 3.0, "fakeregfile_128x64": 2.0, "fakeram7_64x28": 0.8}
FEED_STEP_UM = 2.0


class Mesh:
    def __init__(self):
        self.index = {}
        self.edges = []
        self.current = collections.defaultdict(float)
        self.fixed = {}

    def node(self, key):
        if key not in self.index:
            self.index[key] = len(self.index)
        return self.index[key]

    def resistor(self, a, b, ohms):
        if a != b:
            self.edges.append((a, b, 1.0 / max(ohms, 1e-6)))

    def unfed(self):
        """Loaded nodes without a path to a fixed node."""
        parent = list(range(len(self.index)))

        def root(node):
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        for a, b, _ in self.edges:
            parent[root(a)] = root(b)
        fed = {root(node) for node in self.fixed}
        return [node for node, amps in self.current.items() if amps and root(node) not in fed]

    def solve(self):
        count = len(self.index)
        edges = np.array(self.edges)
        a = edges[:, 0].astype(np.int64)
        b = edges[:, 1].astype(np.int64)
        g = edges[:, 2]
        fixed = np.zeros(count, dtype=bool)
        voltage = np.zeros(count)
        for node, value in self.fixed.items():
            fixed[node] = True
            voltage[node] = value
        load = np.zeros(count)
        for node, amps in self.current.items():
            load[node] -= amps

        diagonal = np.bincount(a, g, count) + np.bincount(b, g, count)
        free = ~fixed

        def apply(x):
            return diagonal * x - np.bincount(a, g * x[b], count) - np.bincount(b, g * x[a], count)

        rhs = load - apply(np.where(fixed, voltage, 0.0))
        rhs[fixed] = 0.0
        x = np.where(fixed, 0.0, voltage)
        inverse = np.where(free, 1.0 / np.maximum(diagonal, 1e-12), 0.0)
        residual = rhs - np.where(free, apply(x), 0.0)
        step = inverse * residual
        product = residual @ step
        limit = 1e-12 * max(np.abs(rhs).sum(), 1e-12)
        for _ in range(200000):
            mapped = np.where(free, apply(step), 0.0)
            alpha = product / (step @ mapped)
            x += alpha * step
            residual -= alpha * mapped
            if np.abs(residual).sum() < limit:
                break
            scaled = inverse * residual
            new_product = residual @ scaled
            step = scaled + (new_product / product) * step
            product = new_product
        else:
            sys.exit("ir_estimate: the mesh solution did not converge")
        return np.where(fixed, voltage, x)


def read_net(block, net_name):
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"ir_estimate: no net {net_name}")
    straps = collections.defaultdict(list)
    vias = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getBlockVia()
                if via is not None:
                    params = via.getViaParams()
                    cuts = params.getNumCutRows() * params.getNumCutCols()
                    bottom = via.getBottomLayer().getName()
                    top = via.getTopLayer().getName()
                else:
                    via = box.getTechVia()
                    cuts = 1
                    bottom = via.getBottomLayer().getName()
                    top = via.getTopLayer().getName()
                x = (box.xMin() + box.xMax()) // 2
                y = (box.yMin() + box.yMax()) // 2
                vias.append((bottom, top, x, y, max(cuts, 1)))
            else:
                layer = box.getTechLayer().getName()
                if layer in STRAP_LAYERS:
                    straps[layer].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return straps, vias


class Straps:
    """Straps of one layer, found by the point they cover."""

    def __init__(self, boxes):
        self.boxes = boxes
        self.horizontal = [x1 - x0 >= y1 - y0 for x0, y0, x1, y1 in boxes]
        self.points = collections.defaultdict(set)
        self.index = {}
        for horizontal in (True, False):
            members = [i for i in range(len(boxes)) if self.horizontal[i] == horizontal]
            members.sort(key=lambda i: self.low(i))
            widest = max((self.width(i) for i in members), default=0)
            self.index[horizontal] = (members, [self.low(i) for i in members], widest)

    def low(self, i):
        x0, y0, x1, y1 = self.boxes[i]
        return y0 if self.horizontal[i] else x0

    def width(self, i):
        x0, y0, x1, y1 = self.boxes[i]
        return min(x1 - x0, y1 - y0)

    def centre(self, i):
        x0, y0, x1, y1 = self.boxes[i]
        return (y0 + y1) // 2 if self.horizontal[i] else (x0 + x1) // 2

    def covering(self, x, y):
        found = []
        for horizontal, across in ((True, y), (False, x)):
            members, lows, widest = self.index[horizontal]
            start = bisect.bisect_left(lows, across - widest)
            stop = bisect.bisect_right(lows, across)
            for position in range(start, stop):
                i = members[position]
                x0, y0, x1, y1 = self.boxes[i]
                if x0 <= x <= x1 and y0 <= y <= y1:
                    found.append(i)
        return found


def build(block, net_name, plan, scale, cell_watts=0.0, instance_watts=None):
    dbu = block.getDbUnitsPerMicron()
    mesh = Mesh()
    # VDD carries the load current out of the grid, VSS into it
    sign = 1.0 if net_name == "VDD" else -1.0
    boxes, vias = read_net(block, net_name)
    layers = {layer: Straps(boxes.get(layer, [])) for layer in STRAP_LAYERS}

    def attach(layer, x, y):
        """Node of a point on a layer, pinned to the centreline of every strap that covers it."""
        straps = layers.get(layer)
        keys = []
        if straps is not None:
            for i in straps.covering(x, y):
                along = x if straps.horizontal[i] else y
                straps.points[i].add(along)
                keys.append((layer, i, along))
        if not keys:
            return [mesh.node((layer, "junction", x, y))]
        return [mesh.node(key) for key in keys]

    # vias
    macro_nodes = collections.defaultdict(list)
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() in MACRO_MW]
    for bottom, top, x, y, cuts in vias:
        if bottom == "M1":
            continue
        lower = attach(bottom, x, y)
        upper = attach(top, x, y)
        for low in lower:
            for high in upper:
                mesh.resistor(low, high, CUT[bottom] / cuts)
        if bottom == "M4":
            for inst in macros:
                box = inst.getBBox()
                if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax():
                    macro_nodes[inst.getName()].extend(lower)

    # bumps
    feeds = []
    step = int(FEED_STEP_UM * dbu)
    for bump in plan["bumps"]:
        if bump["net"] != net_name:
            continue
        half = bump["pad"] * dbu / 2
        cx = bump["x"] * dbu
        cy = bump["y"] * dbu
        straps = layers["M9"]
        for i, (x0, y0, x1, y1) in enumerate(straps.boxes):
            centre = straps.centre(i)
            if straps.horizontal[i] or not cx - half <= centre <= cx + half:
                continue
            along = int(max(cy - half, y0))
            while along <= min(cy + half, y1):
                straps.points[i].add(along)
                node = mesh.node(("M9", i, along))
                mesh.fixed[node] = SUPPLY_V if net_name == "VDD" else 0.0
                feeds.append(["M9", round(centre / dbu, 3), round(along / dbu, 3)])
                along += step
    if not feeds:
        sys.exit(f"ir_estimate: no bump of {net_name} lands on an M9 strap")

    # cell taps on the rail of each cell row
    taps = None
    if instance_watts is not None:
        taps = []
        rails = layers["M2"]
        for inst in block.getInsts():
            if inst.getMaster().getName() in MACRO_MW or instance_watts[inst.getName()] <= 0.0:
                continue
            watts = instance_watts[inst.getName()]
            box = inst.getBBox()
            x = (box.xMin() + box.xMax()) // 2
            found = rails.covering(x, box.yMin()) + rails.covering(x, box.yMax())
            if not found:
                sys.exit(f"ir_estimate: no {net_name} rail under {inst.getName()}")
            rails.points[found[0]].add(x)
            taps.append((found[0], x, watts))

    # straps
    rail_length = 0
    for layer, straps in layers.items():
        sheet = RAIL_SHEET if layer == "M2" else SHEET[layer]
        for i, points in straps.points.items():
            ordered = sorted(points)
            width = straps.width(i)
            for first, second in zip(ordered, ordered[1:]):
                mesh.resistor(mesh.node((layer, i, first)), mesh.node((layer, i, second)),
                              sheet * (second - first) / width)
            if layer == "M2":
                rail_length += ordered[-1] - ordered[0] if ordered else 0

    # loads: cells along the rails by length, or each cell at its own tap, macros over their vias
    rails = layers["M2"]
    if taps is None:
        cell_amps = scale * cell_watts / SUPPLY_V
        for i, points in rails.points.items():
            ordered = sorted(points)
            for position, along in enumerate(ordered):
                left = ordered[max(position - 1, 0)]
                right = ordered[min(position + 1, len(ordered) - 1)]
                share = (right - left) / 2.0 / rail_length
                mesh.current[mesh.node(("M2", i, along))] += sign * cell_amps * share
    else:
        cell_amps = 0.0
        for i, x, watts in taps:
            amps = scale * watts / SUPPLY_V
            mesh.current[mesh.node(("M2", i, x))] += sign * amps
            cell_amps += amps
    macro_amps = 0.0
    for inst in macros:
        amps = scale * MACRO_MW[inst.getMaster().getName()] * 1e-3 / SUPPLY_V
        nodes = macro_nodes.get(inst.getName())
        if not nodes:
            sys.exit(f"ir_estimate: macro {inst.getName()} has no via on {net_name}")
        for node in nodes:
            mesh.current[node] += sign * amps / len(nodes)
        macro_amps += amps

    unfed = mesh.unfed()
    if unfed:
        key = next(key for key, node in mesh.index.items() if node == unfed[0])
        sys.exit(f"ir_estimate: {len(unfed)} loaded nodes of {net_name} have no path to a bump, first {key}")
    voltage = mesh.solve()
    drop = SUPPLY_V - voltage if net_name == "VDD" else voltage
    worst = int(np.argmax(drop))
    worst_key = next(key for key, node in mesh.index.items() if node == worst)
    if worst_key[1] == "junction":
        worst_at = (worst_key[0], worst_key[2] / dbu, worst_key[3] / dbu)
    else:
        layer, i, along = worst_key
        straps = layers[layer]
        centre = straps.centre(i)
        x, y = (along, centre) if straps.horizontal[i] else (centre, along)
        worst_at = (layer, x / dbu, y / dbu)
    macro_drop = max(float(drop[node]) for nodes in macro_nodes.values() for node in nodes)
    return {"net": net_name, "cell_amps": cell_amps, "macro_amps": macro_amps,
            "worst_mv": 1e3 * float(drop.max()), "worst_pct": 100.0 * float(drop.max()) / SUPPLY_V,
            "worst_at": "%s (%.1f, %.1f)" % worst_at, "macro_worst_mv": 1e3 * macro_drop,
            "nodes": len(mesh.index), "resistors": len(mesh.edges), "feeds": feeds}


def read_power(path):
    """Total power of every instance, from OpenROAD's report_power -instances."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"ir_estimate: cannot read {path}: {error.strerror}")
    if len(lines) < 4 or lines[0].split() != ["Internal", "Switching", "Leakage", "Total"] \
            or not lines[2].startswith("---"):
        sys.exit(f"ir_estimate: {path} is not a per-instance power report")
    watts = {}
    for number, line in enumerate(lines[3:], 4):
        fields = line.split()
        try:
            total = float(fields[3])
        except (IndexError, ValueError):
            total = None
        if len(fields) != 5 or total is None or total < 0.0:
            sys.exit(f"ir_estimate: {path}:{number}: cannot read '{line}'")
        if fields[4] in watts:
            sys.exit(f"ir_estimate: {path}:{number}: {fields[4]} is listed twice")
        watts[fields[4]] = total
    return watts


def workloads(block, sources):
    """Power of each run, checked against the database's instances; macros at their full-rate figures."""
    names = {inst.getName() for inst in block.getInsts()}
    unrated = sorted({inst.getMaster().getName() for inst in block.getInsts()
                      if inst.getMaster().isBlock() and inst.getMaster().getName() not in MACRO_MW})
    if unrated:
        sys.exit(f"ir_estimate: no full-rate power is given for macro {unrated[0]}")
    macro_watts = sum(MACRO_MW[inst.getMaster().getName()] * 1e-3 for inst in block.getInsts()
                      if inst.getMaster().getName() in MACRO_MW)
    runs = []
    for source in sources:
        run, _, path = source.partition("=")
        if not path:
            sys.exit(f"ir_estimate: --power takes RUN=FILE, not {source}")
        watts = read_power(path)
        missing = sorted(names - watts.keys())
        unknown = sorted(watts.keys() - names)
        if missing:
            sys.exit(f"ir_estimate: {path} lacks {len(missing)} of the database's instances, first {missing[0]}")
        if unknown:
            sys.exit(f"ir_estimate: {path} lists {len(unknown)} instances that the database lacks, first {unknown[0]}")
        cells = {name: value for name, value in watts.items()
                 if block.findInst(name).getMaster().getName() not in MACRO_MW}
        runs.append({"run": run, "path": path, "watts": cells, "cell_watts": sum(cells.values()),
                     "macro_watts": macro_watts})
    return runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--sources", help="TOML fragment with the bump feed points for sign-off")
    parser.add_argument("--block-mw", type=float, default=80.0,
                        help="planned power of the block, macros included; the cells take what the macros leave")
    parser.add_argument("--power", action="append", metavar="RUN=FILE",
                        help="per-instance cell power of a run; the heavier run replaces --block-mw")
    parser.add_argument("--parasitics", choices=("spef", "estimate"), help="how the power runs took their wires")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if not odb.read_db(db, args.odb):
        sys.exit(f"ir_estimate: cannot read {args.odb}")
    block = db.getChip().getBlock()
    with open(args.plan) as handle:
        plan = json.load(handle)

    lines = [f"Static IR estimate of {args.odb}"]
    if args.power:
        runs = workloads(block, args.power)
        heavier = max(runs, key=lambda run: run["cell_watts"] + run["macro_watts"])
        results = [build(block, net, plan, args.scale, instance_watts=heavier["watts"]) for net in ("VDD", "VSS")]
        macros = sum(1 for inst in block.getInsts() if inst.getMaster().getName() in MACRO_MW)
        wires = {"spef": "extracted parasitics",
                 "estimate": "parasitics estimated from placement"}.get(args.parasitics, "parasitics not stated")
        lines += [f"cells at their own power in the heavier run ({wires}), macros at full rate, both times "
                  f"{args.scale}, supply {SUPPLY_V} V, {len(plan['bumps'])} bumps on a 50 um grid",
                  f"every macro is taken at full rate in both runs: MBIST drives all {macros} at once, and in the "
                  f"workload a lookup reads all {macros} in every cycle", "",
                  "| run | cell mW | macro mW | total mW | power file |", "|---|---|---|---|---|"]
        for run in runs:
            mark = " (heavier)" if run is heavier else ""
            lines.append(f"| {run['run']}{mark} | {1e3 * run['cell_watts']:.2f} | {1e3 * run['macro_watts']:.2f} | "
                         f"{1e3 * (run['cell_watts'] + run['macro_watts']):.2f} | {run['path']} |")
    else:
        macro_mw = sum(MACRO_MW.get(inst.getMaster().getName(), 0.0) for inst in block.getInsts())
        cell_mw = args.block_mw - macro_mw
        if cell_mw <= 0.0:
            sys.exit(f"ir_estimate: the macros take {macro_mw:.1f} mW of the block's {args.block_mw:.1f} mW")
        results = [build(block, net, plan, args.scale, cell_watts=cell_mw * 1e-3) for net in ("VDD", "VSS")]
        lines.append(f"block {args.block_mw} mW: cells {args.scale} x {cell_mw:.1f} mW spread along the rails, "
                     f"macros {args.scale} x {macro_mw:.1f} mW, supply {SUPPLY_V} V, "
                     f"{len(plan['bumps'])} bumps on a 50 um grid")

    lines += ["", "| net | cell mA | macro mA | feed points | worst drop mV | worst % | worst at | at macro pins mV |",
              "|---|---|---|---|---|---|---|---|"]
    for result in results:
        lines.append(f"| {result['net']} | {1e3 * result['cell_amps']:.1f} | {1e3 * result['macro_amps']:.1f} | "
                     f"{len(result['feeds'])} | {result['worst_mv']:.2f} | {result['worst_pct']:.2f} | "
                     f"{result['worst_at']} | {result['macro_worst_mv']:.2f} |")
    worst = max(result["worst_pct"] for result in results)
    verdict = "within" if worst <= args.limit_pct else "over"
    lines += ["", f"worst {worst:.2f}% of the supply, {verdict} the {args.limit_pct}% limit"]
    text = "\n".join(lines) + "\n"
    print(text)
    with open(args.report, "w") as handle:
        handle.write(text)

    if args.sources:
        with open(args.sources, "w") as handle:
            handle.write(f"# bump feed points of the floorplan, one per {FEED_STEP_UM:g} um along each bump's "
                         "M9 strap\n")
            handle.write("# generated by scripts/ir_estimate.py --sources from the floorplan database "
                         "(make floorplan); do not edit\n")
            handle.write("[power]\n")
            for result in results:
                points = ", ".join(json.dumps(point) for point in result["feeds"])
                handle.write(f"sources.{result['net']} = [{points}]\n")

    if worst > args.limit_pct:
        sys.exit(1)


if __name__ == "__main__":
    main()
