#!/usr/bin/env python3
"""Four-state reset simulation of beryl_btb in Icarus Verilog, on the RTL and optionally on a netlist."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift_sim as kit  # noqa: E402  cell models, macro models and tool runs

TESTBENCH = "tests/cases/reset_xcheck_tb.sv"
TOP = "reset_xcheck_tb"
ENABLES = {
    "fakeram_256x64": ("ce_in", "we_in"),
    "fakeregfile_128x64": ("ren_in", "wen_in"),
    "fakeram7_64x28": ("ce_in", "we_in"),
}
REPORT = re.compile(r"(UNKNOWN|WRONG) (.*)$")
DONE = re.compile(r"XCHECK DONE (\d+) samples, (\d+) failures$")
FINISH = re.compile(r".*: \$finish called at \d+ \(\d+\w+\)$")


def monitored_macros(work):
    """Copies of the macro models behind wrappers that report an unknown enable while the bench checks."""
    path = os.path.join(work, "macros_monitored.v")
    with open(path, "w") as out:
        for model in kit.macro_models():
            with open(model) as source:
                text = source.read()
            header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S)
            if not header or header.group(1) not in ENABLES:
                kit.fail(f"cannot read the module header of {model}")
            name = header.group(1)
            ports = re.findall(r"(input|output)\s+(?:reg|wire|logic)?\s*(\[[^\]]*\])?\s*(\w+)", header.group(2))
            names = [port[2] for port in ports]
            if any(enable not in names for enable in ENABLES[name]):
                kit.fail(f"{model} has no pins {ENABLES[name]}")

            out.write(re.sub(rf"\bmodule\s+{name}\b", f"module {name}_store", text, count=1) + "\n")
            declarations = ",\n".join(f"  {direction} wire {width} {port}" for direction, width, port in ports)
            out.write(f"module {name} (\n{declarations}\n);\n\n")
            connections = ", ".join(f".{port}({port})" for port in names)
            out.write(f"  {name}_store u_store ({connections});\n\n")
            for enable in ENABLES[name]:
                out.write(f"  reg {enable}_reported = 1'b0;\n\n"
                          f"  always @(negedge {TOP}.clk) begin\n"
                          f"    if ({TOP}.checking && !{enable}_reported && ^{enable} === 1'bx) begin\n"
                          f"      {enable}_reported = 1'b1;\n"
                          f'      $display("UNKNOWN %m.{enable} at %0.3f ns in %s", $realtime, {TOP}.phase);\n'
                          f"    end\n"
                          f"  end\n\n")
            out.write("endmodule\n\n")
    return path


def rtl_sources():
    design_path = os.path.join(kit.REPOSITORY, "design.json")
    try:
        with open(design_path) as source:
            design = json.load(source)
        files = [os.path.join(kit.REPOSITORY, path) for path in design["files"]]
        includes = [f"-I{os.path.join(kit.REPOSITORY, path)}" for path in design.get("inc") or []]
    except (OSError, ValueError, KeyError) as error:
        kit.fail(f"cannot read the RTL file list from {design_path}: {error!r}")
    for path in files:
        if not os.path.isfile(path):
            kit.fail(f"RTL file {path} is missing")
    return includes + files


def simulate(label, design, work, testbench, library, macros, plusargs, timeout):
    os.makedirs(work, exist_ok=True)
    simulation = os.path.abspath(os.path.join(work, "reset_xcheck.vvp"))
    kit.run_tool(["iverilog", "-g2012", "-o", simulation, "-s", TOP, testbench, *design, library, macros],
                 os.path.join(work, "iverilog.log"), timeout)
    output = kit.run_tool(["vvp", "-n", simulation, *[f"+{plusarg}" for plusarg in plusargs]],
                          os.path.join(work, "vvp.log"), timeout, cwd=work)

    reports = []
    done = None
    for line in output.splitlines():
        if not line.strip() or FINISH.match(line):
            continue
        report = REPORT.match(line)
        finished = DONE.match(line)
        if report:
            reports.append(line)
        elif finished:
            done = (int(finished.group(1)), int(finished.group(2)))
        else:
            kit.fail(f"{label}: cannot read simulator line '{line}'")
    for line in reports:
        print(f"  {label}: {line}")
    if done is None:
        print(f"{label}: the testbench did not reach its end, {len(reports)} findings (log {work}/vvp.log)")
        return len(reports) + 1
    if done[0] == 0:
        kit.fail(f"{label}: no output was sampled")
    print(f"{label}: {done[0]} samples, {len(reports)} findings")
    return len(reports)


def main():
    parser = argparse.ArgumentParser()
    netlist = parser.add_mutually_exclusive_group()
    netlist.add_argument("--odb", help="also simulate the netlist of this database")
    netlist.add_argument("--netlist", help="also simulate this netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--testbench", default=os.path.join(kit.REPOSITORY, TESTBENCH))
    parser.add_argument("--plusarg", action="append", default=[], help="passed to the testbench, without +")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    kit.need_tools("iverilog", "vvp")
    os.makedirs(args.work, exist_ok=True)
    if not os.path.isfile(args.testbench):
        kit.fail(f"testbench {args.testbench} is missing")
    testbench = os.path.abspath(args.testbench)
    library = kit.cell_library(args.work)
    macros = monitored_macros(args.work)

    findings = simulate("RTL", rtl_sources(), os.path.join(args.work, "rtl"), testbench, library, macros,
                        args.plusarg, args.timeout)
    if args.odb or args.netlist:
        if args.odb:
            kit.need_tools("openroad")
            netlist_path = kit.write_netlist(args.odb, args.work, args.timeout)
        else:
            netlist_path = os.path.abspath(args.netlist)
            if not os.path.isfile(netlist_path):
                kit.fail(f"netlist {netlist_path} is missing")
        findings += simulate("netlist", [netlist_path], os.path.join(args.work, "netlist"), testbench, library,
                             macros, args.plusarg, args.timeout)
    else:
        print("netlist: not simulated, no netlist given")

    if findings:
        kit.fail(f"{findings} unknown or wrong control outputs after reset")
    print("reset X check: PASS")


if __name__ == "__main__":
    main()
