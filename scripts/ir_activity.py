#!/usr/bin/env python3
"""Per-instance cell power of a beryl_btb database in the testbench's workload and MBIST runs, at SS."""

import argparse
import glob
import gzip
import json
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift_sim as kit  # noqa: E402  netlist, macro models and tool runs

TOP = "ir_activity_top"
SCOPE = f"{TOP}/bench/dut"
POWER_SCRIPT = os.path.join(kit.REPOSITORY, "scripts", "power_instances.tcl")
LAYER_RC = os.path.join(kit.REPOSITORY, "flow", "layer_rc.tcl")
TESTS = ("workload", "mbist")
MACROS = ("fakeram_256x64", "fakeregfile_128x64", "fakeram7_64x28")
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)

# March C- on the 256-word macros takes 2,560 cycles, and the invalidation walk that follows it keeps
# fetch_req_ready low too. The first cycles after ready falls carry the start handshake, so they are left out.
MARCH_CYCLES = 2560
MARCH_SETTLE_CYCLES = 8

WRAPPER = """`timescale 1ns/1ps
module ir_activity_top;
  beryl_btb_tb bench ();

  real from_ns;
  real to_ns;

  initial begin
    if ($value$plusargs("dump_from_ns=%f", from_ns) && $value$plusargs("dump_to_ns=%f", to_ns)) begin
      #(from_ns);
      $dumpfile("activity.vcd");
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("ACTIVITY END %0.3f", $realtime);
      $finish;
    end
  end

  // spans of fetch_req_ready low, which mark the MBIST runs
  bit was_ready = 1'b0;
  realtime fell_ns = 0.0;

  always @(posedge bench.clk) begin
    if (was_ready && bench.fetch_req_ready !== 1'b1)
      fell_ns = $realtime;
    if (!was_ready && bench.fetch_req_ready === 1'b1)
      $display("READY LOW %0.3f %0.3f", fell_ns, $realtime);
    was_ready = bench.fetch_req_ready === 1'b1;
  end
endmodule
"""

# A clock gate is a latch that is open while CLK is low, ANDed with CLK. Liberty gives it as a statetable,
# which Yosys does not turn into logic.
CLOCK_GATE = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enabled;

  always @*
    if (!CLK)
      enabled = ENA | SE;

  assign GCLK = CLK & enabled;
endmodule
"""


def slow_libraries(flavours):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        kit.fail("FLOW_HOME is not set, so the ASAP7 Liberty files cannot be found")
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    libraries = {}
    for flavour in flavours:
        files = []
        for group in LIBRARY_GROUPS:
            found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{VT_NAMES[flavour]}_SS_nldm_*.lib*")))
            if len(found) != 1:
                kit.fail(f"expected one SS Liberty file of {group} {VT_NAMES[flavour]} in {folder}, found {len(found)}")
            files += found
        libraries[flavour] = files
    macros = [os.path.join(folder, f"{name}.lib") for name in MACROS]
    for path in macros:
        if not os.path.isfile(path):
            kit.fail(f"macro Liberty {path} is missing")
    return libraries, macros


def pins_only(model):
    """Stops tracing of each module's internal signals in a Yosys model, so that the dump holds cell pins
    alone; returns the module names."""
    names = set()
    lines = []
    ports = set()
    quiet = False
    with open(model) as source:
        for line in source:
            header = re.match(r"module\s+(\w+)\((.*)\);", line)
            declaration = re.match(r"\s*(reg|wire)\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", line)
            if header:
                names.add(header.group(1))
                ports = {port.strip() for port in header.group(2).split(",")}
            elif declaration and declaration.group(2) not in ports and not quiet:
                lines.append("  /*verilator tracing_off*/\n")
                quiet = True
            elif line.startswith("endmodule") and quiet:
                lines.append("  /*verilator tracing_on*/\n")
                quiet = False
            lines.append(line)
    with open(model, "w") as out:
        out.writelines(lines)
    return names


def cell_models(netlist, libraries, work, timeout):
    """Verilog of every cell that the netlist uses, made from the slow Liberty files."""
    with open(netlist) as source:
        used = {match.group(1) for match in INSTANCE.finditer(source.read())}
    used = {name for name in used if "_ASAP7_75t_" in name}

    texts = {}
    models = []
    for flavour, files in libraries.items():
        plain = []
        for path in files:
            target = os.path.join(work, os.path.basename(path).removesuffix(".gz"))
            if path.endswith(".gz"):
                with gzip.open(path, "rt") as source, open(target, "w") as out:
                    out.write(source.read())
            else:
                shutil.copyfile(path, target)
            plain.append(target)
            with open(target) as source:
                texts[flavour] = texts.get(flavour, "") + source.read()
        model = os.path.join(work, f"cells_{flavour}.v")
        kit.run_tool(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {' '.join(plain)}; "
                      f"write_verilog -noattr {model}"], os.path.join(work, f"cells_{flavour}.log"), timeout)
        models.append(model)
        for path in plain:
            os.remove(path)

    defined = set()
    for model in models:
        defined |= pins_only(model)
    extra = os.path.join(work, "cells_extra.v")
    with open(extra, "w") as out:
        for name in sorted(used - defined):
            flavour = name.rsplit("_", 1)[1]
            text = texts.get(flavour, "")
            header = re.search(rf"cell \({name}\) \{{\s*[^}}]*?clock_gating_integrated_cell : (\w+);", text)
            if header and header.group(1) == "latch_posedge_precontrol":
                out.write(CLOCK_GATE.format(name=name) + "\n")
            elif PHYSICAL.match(name):
                out.write(f"module {name};\nendmodule\n\n")
            else:
                kit.fail(f"no model of cell {name} can be made from Liberty")
    return models + [extra]


def quiet_nets(netlist):
    """Stops tracing of the netlist's own nets: read_vcd takes pins alone, and the ports stay traced."""
    lines = []
    quiet = False
    done = False
    with open(netlist) as source:
        for line in source:
            wire = re.match(r"\s*wire\b", line)
            if wire and not quiet and not done:
                lines.append("/*verilator tracing_off*/\n")
                quiet = True
            elif quiet and line.strip() and not wire:
                lines.append("/*verilator tracing_on*/\n")
                quiet = False
                done = True
            lines.append(line)
    if not done:
        kit.fail(f"cannot find the net declarations of {netlist}")
    with open(netlist, "w") as out:
        out.writelines(lines)


def bench_files():
    with open(os.path.join(kit.REPOSITORY, "design.json")) as source:
        bench = json.load(source)["bench"]
    paths = [os.path.join(kit.REPOSITORY, path) for path in bench["files"]]
    for path in paths:
        if not os.path.isfile(path):
            kit.fail(f"testbench file {path} is missing")
    return bench["top"], paths


def clock_period_ns():
    """The core clock's period, which the testbench takes as +period_ns."""
    with open(os.path.join(kit.REPOSITORY, "design.json")) as source:
        clocks = json.load(source)["clocks"]
    if not clocks or clocks[0]["port"] != "clk":
        kit.fail("design.json does not give clk as the first clock")
    return float(clocks[0]["period_ns"])


def build(netlist, models, work, timeout):
    bench_top, bench = bench_files()
    if bench_top != "beryl_btb_tb":
        kit.fail(f"the testbench top is {bench_top}, and the wrapper expects beryl_btb_tb")
    wrapper = os.path.join(work, "ir_activity_top.sv")
    with open(wrapper, "w") as out:
        out.write(WRAPPER)
    objects = os.path.join(work, "obj")
    kit.run_tool(["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "-Wno-fatal", "-Wno-lint",
                  "-Wno-style", "--timescale", "1ns/1ps", "--top-module", TOP, "-j", "4", "--output-split", "20000",
                  "--Mdir", objects, "-o", "activity_sim", *bench, wrapper, netlist, *models, *kit.macro_models()],
                 os.path.join(work, "verilator.log"), timeout)
    return os.path.abspath(os.path.join(objects, "activity_sim"))


def run_bench(binary, test, work, extra, timeout, log_name):
    os.makedirs(work, exist_ok=True)
    # Verilator's own report follows $finish, in lines that start with a dash
    output = kit.run_tool([binary, f"+test={test}", *extra, f"+period_ns={clock_period_ns()}"],
                          os.path.join(work, log_name), timeout, cwd=work)
    return [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]


def window(test, lines, period_ns):
    if test == "workload":
        figures = dict(re.findall(r"^FIGURE (sustained_start_ns|sustained_end_ns) (\d+)$", "\n".join(lines), re.M))
        if len(figures) != 2:
            kit.fail("the workload run printed no sustained_start_ns and sustained_end_ns")
        return float(figures["sustained_start_ns"]), float(figures["sustained_end_ns"])
    for match in re.finditer(r"^READY LOW ([\d.]+) ([\d.]+)$", "\n".join(lines), re.M):
        fell, rose = float(match.group(1)), float(match.group(2))
        if rose - fell >= MARCH_CYCLES * period_ns:
            return fell + MARCH_SETTLE_CYCLES * period_ns, fell + MARCH_CYCLES * period_ns
    kit.fail(f"the {test} run shows no MBIST run of {MARCH_CYCLES} cycles")


def activity(binary, test, work, period_ns, timeout):
    """Runs the test once whole, which must pass, and again with its steady part dumped."""
    lines = run_bench(binary, test, work, [], timeout, "bench.log")
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        kit.fail(f"the {test} run does not pass on the netlist (log {work}/bench.log)")
    start, end = window(test, lines, period_ns)
    print(f"{test}: testbench passes on the netlist, steady part {start:.1f} to {end:.1f} ns "
          f"({(end - start) / period_ns:.0f} cycles)")

    vcd = os.path.join(work, "activity.vcd")
    if os.path.exists(vcd):
        os.remove(vcd)
    lines = run_bench(binary, test, work, [f"+dump_from_ns={start}", f"+dump_to_ns={end}"], timeout, "dump.log")
    if not any(line.startswith("ACTIVITY END") for line in lines) or not os.path.isfile(vcd):
        kit.fail(f"the {test} run ended before its dump (log {work}/dump.log)")
    return sta_scopes(vcd, os.path.join(work, "activity_sta.vcd")), start, end


def sta_scopes(vcd, target):
    """Copy of the dump whose scope names are in OpenSTA's form, with brackets and dividers escaped, so that
    read_vcd finds every instance under its database name."""
    special = re.compile(r"([\\\[\]/])")
    with open(vcd) as source, open(target, "w") as out:
        for line in source:
            fields = line.split()
            if fields[:2] == ["$scope", "module"] and len(fields) == 4:
                name = special.sub(r"\\\1", fields[2])
                line = f"$scope module {name} $end\n"
            out.write(line)
            if line.startswith("$enddefinitions"):
                break
        shutil.copyfileobj(source, out, 1 << 24)
    os.remove(vcd)
    return target


def power(args, test, vcd, libraries, macros, work):
    report = os.path.join(work, f"power_{test}.txt")
    environment = {"IR_ODB": os.path.abspath(args.odb), "IR_SDC": os.path.abspath(args.sdc),
                   "IR_LIBERTY": " ".join(sum(libraries.values(), []) + macros), "IR_LAYER_RC": LAYER_RC,
                   "IR_SPEF": os.path.abspath(args.spef) if args.spef else "",
                   "IR_VCD": vcd, "IR_SCOPE": SCOPE, "IR_POWER": report}
    os.environ.update(environment)
    os.environ.setdefault("PLATFORM_DIR", os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7"))
    output = kit.run_tool(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", POWER_SCRIPT],
                          os.path.join(work, "power.log"), args.timeout)
    if not os.path.isfile(report):
        kit.fail(f"OpenROAD wrote no power report for {test} (log {work}/power.log)")

    # every pin must take its activity from the dump
    annotated = re.search(r"^vcd\s+(\d+)$", output, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", output, re.M)
    if not annotated or not unannotated:
        kit.fail(f"no activity annotation summary in {work}/power.log")
    if int(annotated.group(1)) == 0 or int(unannotated.group(1)) != 0:
        kit.fail(f"{test}: {annotated.group(1)} pins take their activity from the dump and "
                 f"{unannotated.group(1)} do not (log {work}/power.log)")
    summary = output[output.index("Annotated"):] if "Annotated" in output else output
    print("\n".join(line for line in summary.splitlines() if not line.startswith("[WARNING STA-1212]")))
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", help="constraints of the database; default: the .sdc beside it")
    parasitics = parser.add_mutually_exclusive_group(required=True)
    parasitics.add_argument("--spef")
    parasitics.add_argument("--estimate-parasitics", action="store_true",
                            help="placement estimate, for a database that is not routed")
    parser.add_argument("--work", required=True)
    parser.add_argument("--test", action="append", choices=TESTS, help="default: both")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    kit.need_tools("openroad", "yosys", "verilator")
    for path in (args.odb, args.spef):
        if path and not os.path.isfile(path):
            kit.fail(f"{path} is missing")
    args.sdc = args.sdc or os.path.splitext(args.odb)[0] + ".sdc"
    if not os.path.isfile(args.sdc):
        kit.fail(f"constraints {args.sdc} are missing")
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)
    if args.estimate_parasitics:
        print("parasitics: estimated from placement, not extracted")

    netlist = kit.write_netlist(args.odb, work, args.timeout)
    with open(netlist) as source:
        flavours = sorted(set(re.findall(r"^\s*\w+_ASAP7_75t_(R|L|SL)\s", source.read(), re.M)))
    libraries, macros = slow_libraries(flavours)
    cells = os.path.join(work, "cells")
    os.makedirs(cells, exist_ok=True)
    models = cell_models(netlist, libraries, cells, args.timeout)
    quiet_nets(netlist)
    binary = build(netlist, models, work, args.timeout)

    for test in args.test or TESTS:
        run_work = os.path.join(work, test)
        vcd, start, end = activity(binary, test, run_work, clock_period_ns(), args.timeout)
        report = power(args, test, vcd, libraries, macros, run_work)
        print(f"{test}: per-instance power in {report}")


if __name__ == "__main__":
    main()
