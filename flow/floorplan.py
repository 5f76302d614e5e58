#!/usr/bin/env python3
"""Floorplan plan of beryl_btb, written as plan.tcl for the flow's hooks and plan.json for the checks."""

import argparse
import json
import math
import re
import sys

SITE_UM = 0.054
ROW_UM = 0.27

# track grids of the platform (offset, pitch) across the layer's direction
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064), "M7": (0.016, 0.064)}
PIN_WIDTH = {"M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}
PIN_LENGTH_UM = 0.192

# Macro y is kept on the M4 track pitch, so that every pin of the kit's memories sits on a track.
MACRO_Y_GRID_UM = 0.048

UNCOND = "fakeram_256x64"
COND = "fakeregfile_128x64"
RETURN = "fakeram7_64x28"

# Edge and order of every port, north to south on the sides and west to east on the top and bottom.
WEST = ["fetch_req_valid", "fetch_req_ready", "fetch_req_thread", "fetch_req_addr", "clk",
        "pred_valid", "pred_ready", "pred_thread", "pred_taken", "pred_type", "pred_slot",
        "pred_target", "pred_meta"]
EAST = ["res_valid", "res_ready", "res_data", "rst_n",
        "axi_clk", "axi_rst_n", "axi_awvalid", "axi_awready", "axi_awaddr", "axi_wvalid",
        "axi_wready", "axi_wdata", "axi_wstrb", "axi_bvalid", "axi_bready", "axi_bresp",
        "axi_arvalid", "axi_arready", "axi_araddr", "axi_rvalid", "axi_rready", "axi_rdata",
        "axi_rresp", "tck", "tms", "tdi", "trst_n", "tdo", "tdo_en",
        "scan_en", "test_mode", "scan_in", "scan_out"]
NORTH_END = ["pf_req_valid", "pf_req_ready", "pf_req_thread", "pf_req_addr"]
CLOCK_PORTS = ("clk", "axi_clk", "tck")

SIDE_PITCH_UM = 0.40
SCAN_FLOP_UM2 = 0.3645
FILL_BAND_DENSITY = 0.6
BUMP_PITCH_UM = 50.0
BUMP_PAD_UM = 16.0


def snap_down(value, grid, origin=0.0):
    return origin + math.floor((value - origin) / grid + 1e-9) * grid


def snap_up(value, grid, origin=0.0):
    return origin + math.ceil((value - origin) / grid - 1e-9) * grid


def snap_track(value, layer):
    offset, pitch = TRACKS[layer]
    return offset + round((value - offset) / pitch) * pitch


def read_macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        with open(path) as lef:
            text = lef.read()
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    for name in (UNCOND, COND, RETURN):
        if name not in sizes:
            sys.exit(f"floorplan: no LEF for {name}")
    return sizes


def read_ports(netlist, top):
    with open(netlist) as source:
        text = source.read()
    start = text.find(f"module {top}(")
    end = text.find("endmodule", start)
    if start < 0:
        sys.exit(f"floorplan: module {top} not found in {netlist}")
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", text[start:end], re.M):
        ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    return ports


def bits(ports, name):
    _, msb, lsb = ports[name]
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def macro_rows(core, sizes, channel):
    """Two rows of seven macros, flush with the north and south core edges.

    Each row holds, west to east: the return macro in the corner, then three mirrored pairs (two
    unconditional, one conditional, one unconditional pair) whose pins face a shared channel. The pairs
    stand back to back and the block is centred on the core.
    """
    x0, y0, x1, y1 = core
    uncond_w, uncond_h = sizes[UNCOND]
    cond_w, cond_h = sizes[COND]
    return_w, return_h = sizes[RETURN]

    pair_masters = [UNCOND, COND, UNCOND]
    block = sum(2 * sizes[master][0] + channel for master in pair_masters)
    west = (x1 - x0 - block) / 2.0
    if west < return_w + 14.0:
        sys.exit("floorplan: the core is too narrow for the macro rows")

    slots = []
    channels = []
    rows = (([0, 1, 2, 3], [0, 1], 0), ([4, 5, 6, 7], [2, 3], 1))
    for row, (uncond_ways, cond_macros, return_way) in enumerate(rows):
        north = row == 0

        def row_y(height):
            if north:
                return snap_down(y1 - height, MACRO_Y_GRID_UM)
            return snap_up(y0, MACRO_Y_GRID_UM)

        slots.append({"kind": "return", "index": return_way, "master": RETURN,
                      "x": round(x0, 3), "y": round(row_y(return_h), 3), "orient": "MY"})

        cursor = x0 + west
        names = [("uncond", uncond_ways[0:2]), ("cond", cond_macros), ("uncond", uncond_ways[2:4])]
        for master, (kind, pair) in zip(pair_masters, names):
            width, height = sizes[master]
            left_x = snap_up(cursor, SITE_UM, x0)
            right_x = snap_up(left_x + width + channel, SITE_UM, x0)
            y = row_y(height)
            slots.append({"kind": kind, "index": pair[0], "master": master,
                          "x": round(left_x, 3), "y": round(y, 3), "orient": "MY"})
            slots.append({"kind": kind, "index": pair[1], "master": master,
                          "x": round(right_x, 3), "y": round(y, 3), "orient": "R0"})
            channels.append([round(left_x + width, 3), round(y, 3), round(right_x, 3), round(y + height, 3)])
            cursor = right_x + width
    return slots, channels


def fill_register_band(core, ports):
    """Rows for the fill register across the middle of the die.

    The register sits halfway between fill_in on the north edge and fill_out on the south edge, so its
    wire is split evenly between the input and output budgets. Each bit is placed under its own pins.
    """
    flops = len(bits(ports, "fill_in"))
    width = core[2] - core[0]
    rows = math.ceil(flops * SCAN_FLOP_UM2 / ROW_UM / (FILL_BAND_DENSITY * width))
    middle = snap_down((core[1] + core[3]) / 2.0, ROW_UM, core[1])
    low = middle - ROW_UM * (rows // 2)
    return [round(core[0], 3), round(low, 3), round(core[2], 3), round(low + rows * ROW_UM, 3)]


def side_pins(ports, names, edge, die, core, layers):
    """Pins of one side edge, centred on the core and alternating between two layers."""
    pin_bits = [bit for name in names for bit in bits(ports, name)]
    centre = (core[1] + core[3]) / 2.0
    top = centre + SIDE_PITCH_UM * (len(pin_bits) - 1) / 2.0
    x = die[0] if edge == "west" else die[2]
    pins = []
    used = {layer: set() for layer in layers}
    for index, bit in enumerate(pin_bits):
        layer = "M6" if bit in CLOCK_PORTS else layers[index % 2]
        y = snap_track(top - index * SIDE_PITCH_UM, layer)
        while round(y, 3) in used[layer]:
            y = snap_track(y - TRACKS[layer][1], layer)
        used[layer].add(round(y, 3))
        centre_x = x + PIN_LENGTH_UM / 2.0 if edge == "west" else x - PIN_LENGTH_UM / 2.0
        pins.append({"name": bit, "edge": edge, "layer": layer, "x": round(centre_x, 4), "y": round(y, 4),
                     "w": PIN_LENGTH_UM, "h": PIN_WIDTH[layer]})
    return pins


def fill_pins(ports, die, core):
    """fill_in on the north edge and fill_out on the south edge, bit i of both at the same x."""
    fill_in = bits(ports, "fill_in")[::-1]
    fill_out = bits(ports, "fill_out")[::-1]
    if len(fill_in) != len(fill_out):
        sys.exit("floorplan: fill_in and fill_out differ in width")
    north_end = [bit for name in NORTH_END for bit in bits(ports, name)]

    end_span = SIDE_PITCH_UM * len(north_end)
    start = core[0] + 1.0
    stop = core[2] - 1.0 - end_span - 1.0
    pitch = (stop - start) / (len(fill_in) - 1)
    layers = ("M5", "M7")

    pins = []
    for index, (bit_in, bit_out) in enumerate(zip(fill_in, fill_out)):
        layer = layers[index % 2]
        x = snap_track(start + index * pitch, layer)
        for bit, edge, y in ((bit_in, "north", die[3] - PIN_LENGTH_UM / 2.0),
                             (bit_out, "south", die[1] + PIN_LENGTH_UM / 2.0)):
            pins.append({"name": bit, "edge": edge, "layer": layer, "x": round(x, 4), "y": round(y, 4),
                         "w": PIN_WIDTH[layer], "h": PIN_LENGTH_UM})

    for index, bit in enumerate(north_end):
        layer = layers[index % 2]
        x = snap_track(core[2] - 1.0 - end_span + index * SIDE_PITCH_UM, layer)
        pins.append({"name": bit, "edge": "north", "layer": layer, "x": round(x, 4),
                     "y": round(die[3] - PIN_LENGTH_UM / 2.0, 4), "w": PIN_WIDTH[layer], "h": PIN_LENGTH_UM})
    return pins


def bumps(die):
    """Bumps on a 50 um grid centred on the die, VDD and VSS alternating."""
    columns = max(round((die[2] - die[0]) / BUMP_PITCH_UM), 1)
    rows = max(round((die[3] - die[1]) / BUMP_PITCH_UM), 1)
    x_start = (die[0] + die[2]) / 2.0 - BUMP_PITCH_UM * (columns - 1) / 2.0
    y_start = (die[1] + die[3]) / 2.0 - BUMP_PITCH_UM * (rows - 1) / 2.0
    placed = []
    for row in range(rows):
        for column in range(columns):
            placed.append({"net": "VDD" if (row + column) % 2 == 0 else "VSS",
                           "x": round(x_start + column * BUMP_PITCH_UM, 3),
                           "y": round(y_start + row * BUMP_PITCH_UM, 3),
                           "pad": BUMP_PAD_UM})
    return placed


def tcl_list(items):
    return " ".join("{" + " ".join(str(value) for value in item) + "}" for item in items)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", required=True)
    parser.add_argument("--core", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="beryl_btb")
    parser.add_argument("--channel", type=float, default=12.0)
    parser.add_argument("--out", required=True, help="folder for plan.tcl and plan.json")
    args = parser.parse_args()

    die = [float(value) for value in args.die.split()]
    core = [float(value) for value in args.core.split()]
    sizes = read_macro_sizes(args.lef)
    ports = read_ports(args.netlist, args.top)

    placed = set(WEST + EAST + NORTH_END + ["fill_in", "fill_out"])
    missing = sorted(set(ports) - placed)
    extra = sorted(placed - set(ports))
    if missing or extra:
        sys.exit(f"floorplan: ports without an edge {missing}, edges without a port {extra}")

    slots, channels = macro_rows(core, sizes, args.channel)
    fill_band = fill_register_band(core, ports)
    pins = (side_pins(ports, WEST, "west", die, core, ("M4", "M6"))
            + side_pins(ports, EAST, "east", die, core, ("M4", "M6"))
            + fill_pins(ports, die, core))
    plan = {"die": die, "core": core, "macros": slots, "channels": channels, "fill_band": fill_band,
            "channel_density": 0.6, "pins": pins, "bumps": bumps(die)}

    with open(f"{args.out}/plan.json", "w") as handle:
        json.dump(plan, handle, indent=1)
    with open(f"{args.out}/plan.tcl", "w") as handle:
        handle.write("set plan_macros {" + tcl_list(
            (slot["kind"], slot["index"], slot["master"], slot["x"], slot["y"], slot["orient"])
            for slot in slots) + "}\n")
        handle.write("set plan_channels {" + tcl_list(channels) + "}\n")
        handle.write(f"set plan_channel_density {plan['channel_density']}\n")
        handle.write("set plan_fill_band {" + " ".join(str(value) for value in fill_band) + "}\n")
        handle.write("set plan_pins {" + tcl_list(
            (pin["name"], pin["layer"], pin["x"], pin["y"], pin["w"], pin["h"]) for pin in pins) + "}\n")
    print(f"floorplan: {len(slots)} macros, {len(pins)} pins, {len(plan['bumps'])} bumps")


if __name__ == "__main__":
    main()
