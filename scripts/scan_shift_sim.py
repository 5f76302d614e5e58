#!/usr/bin/env python3
"""Scan shift simulation of a beryl_btb netlist through every chain, in Icarus Verilog."""

import argparse
import glob
import json
import os
import random
import re
import shutil
import subprocess
import sys

REPOSITORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
MACRO_MODELS = ["tb/macros/fakeram_256x64.v", "tb/macros/fakeregfile_128x64.v", "tb/macros/fakeram7_64x28.v"]
CHAINS = 16
MACROS = 14
PERIOD_NS = 10
STATE_SNAPSHOTS = 8
MACRO_LINES = {"WORD": r"WORD (\d+) (\d+) ([0-9a-fxz]+)$", "EDGES": r"EDGES (\d+) (\w+) (\d+) (\d+)$",
               "ENABLE": r"ENABLE (\d+) (\w+) (\d+) (.+)$"}
FLAVORS = ("R", "L", "SL")
SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL)")


def fail(message):
    print(f"{os.path.basename(sys.argv[0])}: FAIL {message}")
    sys.exit(1)


def need_tools(*names):
    for name in names:
        if shutil.which(name) is None:
            fail(f"{name} is not on the PATH")


def run_tool(command, log_path, timeout, cwd=None):
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s (log {log_path})")
    with open(log_path, "w") as log:
        log.write(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-15:])
        fail(f"{command[0]} exited with {result.returncode} (log {log_path})\n{tail}")
    return result.stdout


def cell_library(work):
    """Writes the kit's cell models under every Vt flavour's name and returns the file."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the ASAP7 cell models cannot be found")
    kit = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    sources = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_RVT_*.v"))) + [os.path.join(kit, "empty.v")]
    missing = [path for path in sources if not os.path.isfile(path)]
    if len(sources) < 6 or missing:
        fail(f"ASAP7 cell models incomplete in {kit}")

    # The kit models only the R flavour, and its primitives are repeated in every file. The L and SL
    # cells take copies of the R models under their own names.
    # Timing checks and their condition gates are left out, with the delayed inputs tied to the pins. They
    # took most of the run time, and a zero-delay run has no timing to check.
    # Sequential outputs get 20 ps, so that a flop behind a zero-delay clock gate or clock buffer still
    # samples the value from before the edge.
    block = re.compile(r"^\s*(module|primitive)\s+(\w+)(.*?)^\s*end(module|primitive)\b", re.M | re.S)
    primitives = {}
    modules = {}
    for path in sources:
        with open(path) as source:
            for match in block.finditer(source.read()):
                kind, name = match.group(1), match.group(2)
                if kind == "primitive":
                    primitives.setdefault(name, match.group(0))
                    continue
                base = re.match(r"(\w+)_ASAP7_75t_R$", name)
                if not base:
                    fail(f"unexpected cell model {name} in {path}")
                text = match.group(0)
                if "// Timing" in text:
                    text = text[:text.index("// Timing")] + "endmodule"
                elif "specify" in text:
                    fail(f"cannot find the timing section of {name}")
                text = re.sub(r"\bdelayed_(\w+)", r"\1", text)
                if SEQUENTIAL.match(name):
                    text, count = re.subn(r"\bbuf\s*\((QN?),", r"buf #(0.02) (\1,", text)
                    if count != 1:
                        fail(f"no single output buffer in the model of {name}")
                modules[base.group(1)] = text
    if len(modules) < 200:
        fail(f"only {len(modules)} cell models found in {kit}")

    library = os.path.join(work, "asap7_cells.v")
    with open(library, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for text in primitives.values():
            out.write(text + "\n")
        for base, text in modules.items():
            for flavor in FLAVORS:
                out.write(re.sub(rf"\b{base}_ASAP7_75t_R\b", f"{base}_ASAP7_75t_{flavor}", text, count=1) + "\n")
    return library


def macro_models():
    paths = [os.path.join(REPOSITORY, path) for path in MACRO_MODELS]
    for path in paths:
        if not os.path.isfile(path):
            fail(f"macro model {path} is missing")
    return paths


def macro_model(path):
    """Master name, memory array and the enable inputs of each clock, read from a behavioural model."""
    with open(path) as source:
        text = source.read()
    module = re.search(r"^\s*module\s+(\w+)", text, re.M)
    memory = re.search(r"^\s*reg\s+\[(\d+):(\d+)\]\s+mem\s*\[(\d+):(\d+)\]\s*;", text, re.M)
    if not module or not memory:
        fail(f"cannot find the module and its mem array in {path}")
    single_bit = set(re.findall(r"^\s*input\s+(?:wire\s+)?(\w+)\s*[,)]?\s*$", text, re.M))

    # every if on a one-bit input inside a clocked block is taken as an enable of that clock
    enables = {}
    for block in re.split(r"\balways\s*@\s*\(\s*posedge\s+", text)[1:]:
        clock = re.match(r"\w+", block).group(0)
        body = re.split(r"\b(?:always|endmodule)\b", block)[0]
        for pin in re.findall(r"\bif\s*\(\s*(\w+)\s*\)", body):
            if pin in single_bit and pin not in enables.get(clock, []):
                enables.setdefault(clock, []).append(pin)
    if not enables:
        fail(f"no enable inputs found in the clocked blocks of {path}")

    high, low, first, last = (int(group) for group in memory.groups())
    return {"master": module.group(1), "width": abs(high - low) + 1, "base": min(first, last),
            "words": abs(last - first) + 1, "enables": enables}


def macro_instances(netlist, models):
    """Instances of the modelled masters in the netlist, in netlist order."""
    masters = "|".join(re.escape(model["master"]) for model in models.values())
    with open(netlist) as source:
        found = re.findall(rf"^\s*({masters})\s+(\\\S+\s|\w+)\s*\(", source.read(), re.M)
    instances = [{"instance": name.strip().lstrip("\\"), **models[master]} for master, name in found]
    if len(instances) != MACROS:
        fail(f"found {len(instances)} instances of {', '.join(models)} in {netlist}, expected {MACROS}")
    return instances


def write_macro_patterns(work, macros, seed):
    """One random file per macro for $readmemh, and the words it holds."""
    patterns = []
    for index, macro in enumerate(macros):
        generator = random.Random(seed * 1000 + 500 + index)
        words = [generator.getrandbits(macro["width"]) for _ in range(macro["words"])]
        digits = (macro["width"] + 3) // 4
        with open(os.path.join(work, f"macro_{index}.mem"), "w") as out:
            out.write("".join(f"{word:0{digits}x}\n" for word in words))
        patterns.append(words)
    return patterns


def write_netlist(odb, work, timeout):
    if not os.path.isfile(odb):
        fail(f"database {odb} is missing")
    netlist = os.path.join(work, "netlist.v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as out:
        out.write(f"read_db {{{os.path.abspath(odb)}}}\nwrite_verilog {{{netlist}}}\n")
    run_tool(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", script],
             os.path.join(work, "write_netlist.log"), timeout)
    return netlist


def top_ports(netlist, top):
    """Port directions and widths of the top module, from its declarations."""
    ports = {}
    with open(netlist) as source:
        inside = False
        for line in source:
            if re.match(rf"\s*module\s+{top}\b", line):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", line)
            if match:
                high = int(match.group(2)) if match.group(2) else 0
                low = int(match.group(3)) if match.group(3) else 0
                ports[match.group(4)] = (match.group(1), high, low)
            elif re.match(r"\s*(wire|reg|\w+_ASAP7|fake|endmodule)", line):
                break
    if not ports:
        fail(f"no ports of module {top} found in {netlist}")
    return ports


def read_list(path):
    chains = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if not line.strip():
                continue
            header = re.match(r"chain (\d+) (scan_in\[\d+\]) (scan_out\[\d+\]) (\d+)$", line.strip())
            if header:
                chains.append({"chain": int(header.group(1)), "scan_in": header.group(2),
                               "scan_out": header.group(3), "length": int(header.group(4)), "flops": [],
                               "lockups": []})
                continue
            member = re.match(r"  (lockup )?(\S+)$", line.rstrip("\n"))
            if not member or not chains:
                fail(f"{path}:{number}: cannot read '{line.rstrip()}'")
            name = member.group(2).replace("\\", "")
            if member.group(1):
                chains[-1]["lockups"].append((len(chains[-1]["flops"]), name))
            else:
                chains[-1]["flops"].append(name)
    return chains


def read_definition(path):
    try:
        with open(path) as source:
            definition = json.load(source)
        return [{"chain": entry["chain"], "scan_in": entry["scan_in"], "scan_out": entry["scan_out"],
                 "length": entry["length"], "flops": entry["flops"],
                 "lockups": [(latch["after_flop"], latch["instance"]) for latch in entry["lockup_latches"]]}
                for entry in definition["chains"]]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the chain definition {path}: {error!r}")


def read_chains(path):
    """Chains of the flow's list or of the hand-off definition (.json): ports, length and the flops from
    scan_in to scan_out."""
    if not os.path.isfile(path):
        fail(f"chain list {path} is missing")
    chains = read_definition(path) if path.endswith(".json") else read_list(path)
    if sorted(chain["chain"] for chain in chains) != list(range(CHAINS)):
        fail(f"{path} lists chains {[chain['chain'] for chain in chains]}, expected 0 to {CHAINS - 1}")
    for chain in chains:
        if chain["length"] != len(chain["flops"]) or chain["length"] == 0:
            fail(f"chain {chain['chain']} claims {chain['length']} flops and lists {len(chain['flops'])}")
        if chain["scan_in"] != f"scan_in[{chain['chain']}]" or chain["scan_out"] != f"scan_out[{chain['chain']}]":
            fail(f"chain {chain['chain']} runs from {chain['scan_in']} to {chain['scan_out']}")
    return sorted(chains, key=lambda chain: chain["chain"])


def shift_patterns(chains, seed):
    """One sequence per chain: 0011 repeated, a walking one, then random bits for the state snapshots."""
    longest = max(chain["length"] for chain in chains)
    sequences = []
    for chain in chains:
        phase = chain["chain"] % 4
        flush = [(index + phase) // 2 % 2 for index in range(longest + 4)]
        walking = [1] + [0] * longest
        generator = random.Random(seed * 1000 + chain["chain"])
        noise = [generator.randint(0, 1) for _ in range(longest + STATE_SNAPSHOTS)]
        sequences.append(flush + walking + noise)
    noise_start = len(sequences[0]) - longest - STATE_SNAPSHOTS
    snapshots = [noise_start + longest + step for step in range(1, STATE_SNAPSHOTS + 1)]
    cycles = snapshots[-1]
    return sequences, snapshots, cycles


def escaped(name):
    return f"\\{name} "


def write_testbench(work, ports, chains, sequences, snapshots, cycles, macros):
    with open(os.path.join(work, "scan_in.mem"), "w") as out:
        for cycle in range(cycles):
            bits = [sequence[cycle] if cycle < len(sequence) else 0 for sequence in sequences]
            out.write("".join(str(bit) for bit in reversed(bits)) + "\n")

    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "  reg clock = 1'b0;",
             f"  reg [{CHAINS - 1}:0] pattern [0:{cycles - 1}];", "  integer cycle;"]
    connections = []
    for name, (direction, high, low) in ports.items():
        width = f"[{high}:{low}] " if (high, low) != (0, 0) else ""
        if name in ("clk", "axi_clk"):
            connections.append(f".{name}(clock)")
            continue
        if direction == "input":
            value = {"scan_en": "'1", "test_mode": "'1"}.get(name, "'0")
            lines.append(f"  reg {width}{name} = {value};")
        else:
            lines.append(f"  wire {width}{name};")
        connections.append(f".{name}({name})")
    for name in ("scan_in", "scan_out", "scan_en", "test_mode", "clk", "axi_clk"):
        if name not in ports:
            fail(f"the netlist has no port {name}")

    lines.append("  beryl_btb dut (" + ", ".join(connections) + ");")
    for chain in chains:
        references = [f"dut.{escaped(flop)}.QN" for flop in reversed(chain["flops"])]
        lines.append(f"  wire [{chain['length'] - 1}:0] state_{chain['chain']} = {{{', '.join(references)}}};")

    # macro enables at every clock edge
    lines.append("  integer word;")
    counters = []
    for index, macro in enumerate(macros):
        instance = f"dut.{escaped(macro['instance'])}"
        for clock, pins in macro["enables"].items():
            edges, enabled = f"edges_{index}_{clock}", f"enabled_{index}_{clock}"
            counters.append((index, clock, edges, enabled))
            values = " ".join(f"{pin}=%b" for pin in pins)
            lines += [f"  integer {edges} = 0;",
                      f"  integer {enabled} = 0;",
                      f"  always @(posedge {instance}.{clock}) begin",
                      f"    {edges} = {edges} + 1;",
                      "    if (" + " || ".join(f"{instance}.{pin} !== 1'b0" for pin in pins) + ") begin",
                      f"      if ({enabled} == 0)",
                      f'        $display("ENABLE {index} {clock} %0d {values}", cycle, '
                      + ", ".join(f"{instance}.{pin}" for pin in pins) + ");",
                      f"      {enabled} = {enabled} + 1;",
                      "    end",
                      "  end"]

    # both scan clocks in phase at the shift rate, inputs 1 ns after the rising edge
    lines += [f"  always #{PERIOD_NS / 2} clock = ~clock;",
              "  initial begin",
              '    $readmemb("scan_in.mem", pattern);',
              *(f'    $readmemh("macro_{index}.mem", dut.{escaped(macro["instance"])}.mem);'
                for index, macro in enumerate(macros)),
              "    scan_in = pattern[0];",
              f"    for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin",
              "      @(posedge clock);",
              "      #1;",
              '      $display("OUT %0d %b", cycle, scan_out);',
              "      if (" + " || ".join(f"cycle == {cycle}" for cycle in snapshots) + ") begin"]
    for chain in chains:
        lines.append(f'        $display("STATE %0d {chain["chain"]} %b", cycle, state_{chain["chain"]});')
    lines += ["      end",
              f"      if (cycle < {cycles}) scan_in = pattern[cycle];",
              "    end"]
    for index, macro in enumerate(macros):
        lines += [f"    for (word = 0; word < {macro['words']}; word = word + 1)",
                  f'      $display("WORD {index} %0d %h", word, '
                  f"dut.{escaped(macro['instance'])}.mem[word + {macro['base']}]);"]
    lines += [f'    $display("EDGES {index} {clock} %0d %0d", {edges}, {enabled});'
              for index, clock, edges, enabled in counters]
    lines += ['    $display("SHIFT END");',
              "    $finish;",
              "  end",
              "endmodule"]
    testbench = os.path.join(work, "scan_shift_tb.v")
    with open(testbench, "w") as out:
        out.write("\n".join(lines) + "\n")
    return testbench


def expected(sequence, cycle, stage):
    """QN of the stage-th flop after the given rising edge; every flop inverts."""
    index = cycle - stage
    bit = sequence[index] if index < len(sequence) else 0
    return bit ^ (stage & 1)


def check(output, chains, sequences, snapshots, cycles):
    outputs = {}
    states = {}
    finished = False
    for line in output.splitlines():
        if line.startswith("OUT "):
            match = re.match(r"OUT (\d+) ([01xz]{%d})$" % CHAINS, line)
            if not match:
                fail(f"cannot read simulator line '{line}'")
            outputs[int(match.group(1))] = match.group(2)[::-1]
        elif line.startswith("STATE "):
            match = re.match(r"STATE (\d+) (\d+) ([01xz]+)$", line)
            if not match:
                fail(f"cannot read simulator line '{line[:120]}'")
            states[(int(match.group(1)), int(match.group(2)))] = match.group(3)[::-1]
        elif line == "SHIFT END":
            finished = True
        elif line.strip() and not re.match(r".*: \$finish called at \d+", line):
            fail(f"cannot read simulator line '{line[:120]}'")
    if not finished or len(outputs) != cycles:
        fail(f"the simulation ended after {len(outputs)} of {cycles} shift cycles")

    failed = 0
    print(f"{'chain':>5} {'flops':>6} {'lockup':>6} {'bits out':>9} {'out errors':>10} {'state errors':>12}  "
          f"first error")
    for chain, sequence in zip(chains, sequences):
        number = chain["chain"]
        length = chain["length"]
        errors = []
        compared = 0
        for cycle in range(length, cycles + 1):
            seen = outputs[cycle][number]
            want = str(expected(sequence, cycle, length))
            compared += 1
            if seen != want:
                errors.append(f"scan_out[{number}] after edge {cycle} is {seen}, expected {want}")
        out_errors = len(errors)
        for cycle in snapshots:
            state = states.get((cycle, number))
            if state is None or len(state) != length:
                fail(f"no state of chain {number} after edge {cycle}")
            for stage in range(1, length + 1):
                want = str(expected(sequence, cycle, stage))
                if state[stage - 1] != want:
                    errors.append(f"{chain['flops'][stage - 1]} (flop {stage}) after edge {cycle} is "
                                  f"{state[stage - 1]}, expected {want}")
        state_errors = len(errors) - out_errors
        print(f"{number:>5} {length:>6} {len(chain['lockups']):>6} {compared:>9} {out_errors:>10} "
              f"{state_errors:>12}  {errors[0] if errors else '-'}")
        if errors:
            failed += 1
    return failed


def check_macros(output, macros, patterns):
    words = {}
    edges = {}
    enables = {}
    for line in output.splitlines():
        kind = line.split(" ", 1)[0]
        if kind not in MACRO_LINES:
            continue
        match = re.match(MACRO_LINES[kind], line, re.I)
        if not match:
            fail(f"cannot read simulator line '{line[:120]}'")
        index, field = int(match.group(1)), match.group(2)
        if kind == "WORD":
            words[(index, int(field))] = match.group(3)
        elif kind == "EDGES":
            edges[(index, field)] = (int(match.group(3)), int(match.group(4)))
        else:
            enables.setdefault(index, []).append(
                (int(match.group(3)), f"{match.group(4)} at edge {match.group(3)} of {field}"))

    changed_macros = 0
    enabled_macros = 0
    width = max(len(macro["instance"]) for macro in macros)
    print(f"{'macro':<{width}} {'master':<18} {'words':>5} {'changed':>7} {'unknown':>7} {'clock edges':>11} "
          f"{'enabled':>7}  first difference")
    for index, (macro, pattern) in enumerate(zip(macros, patterns)):
        digits = (macro["width"] + 3) // 4
        changed = 0
        unknown = 0
        differences = []
        for word, loaded in enumerate(pattern):
            seen = words.get((index, word))
            if seen is None:
                fail(f"word {word} of {macro['instance']} was not read back")
            if re.search(r"[xz]", seen, re.I):
                unknown += 1
            elif int(seen, 16) != loaded:
                changed += 1
            else:
                continue
            differences.append(f"word {word} is {seen}, loaded {loaded:0{digits}x}")

        counts = []
        enabled = 0
        for clock in macro["enables"]:
            if (index, clock) not in edges:
                fail(f"no edge count for {clock} of {macro['instance']}")
            if edges[(index, clock)][0] == 0:
                fail(f"{clock} of {macro['instance']} saw no rising edge during the shift")
            counts.append(str(edges[(index, clock)][0]))
            enabled += edges[(index, clock)][1]
        if enabled:
            if index not in enables:
                fail(f"{macro['instance']} counts {enabled} enabled edges and shows none")
            differences.append(min(enables[index])[1])

        changed_macros += bool(changed or unknown)
        enabled_macros += bool(enabled)
        print(f"{macro['instance']:<{width}} {macro['master']:<18} {macro['words']:>5} {changed:>7} {unknown:>7} "
              f"{'/'.join(counts):>11} {enabled:>7}  {differences[0] if differences else '-'}")
    return changed_macros, enabled_macros


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="database; its netlist is written with openroad")
    source.add_argument("--netlist", help="netlist written from the database")
    parser.add_argument("--chains", required=True, help="chain list written by the scan stitch")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    need_tools("iverilog", "vvp")
    os.makedirs(args.work, exist_ok=True)
    if args.odb:
        need_tools("openroad")
        netlist = write_netlist(args.odb, args.work, args.timeout)
    else:
        netlist = os.path.abspath(args.netlist)
        if not os.path.isfile(netlist):
            fail(f"netlist {netlist} is missing")

    chains = read_chains(args.chains)
    lengths = [chain["length"] for chain in chains]
    lockups = sum(len(chain["lockups"]) for chain in chains)
    print(f"scan shift: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {lockups} lockup latches")
    sequences, snapshots, cycles = shift_patterns(chains, args.seed)
    ports = top_ports(netlist, "beryl_btb")
    models = {model["master"]: model for model in map(macro_model, macro_models())}
    macros = macro_instances(netlist, models)
    patterns = write_macro_patterns(args.work, macros, args.seed)
    testbench = write_testbench(args.work, ports, chains, sequences, snapshots, cycles, macros)
    library = cell_library(args.work)

    simulation = os.path.abspath(os.path.join(args.work, "scan_shift.vvp"))
    run_tool(["iverilog", "-g2012", "-o", simulation, "-s", "scan_shift_tb", testbench, netlist, library,
              *macro_models()], os.path.join(args.work, "iverilog.log"), args.timeout)
    output = run_tool(["vvp", "-n", simulation], os.path.join(args.work, "vvp.log"), args.timeout, cwd=args.work)

    # the chain check rejects lines it does not know, so the macro lines are taken out first
    chain_output = "\n".join(line for line in output.splitlines() if line.split(" ", 1)[0] not in MACRO_LINES)
    failed = check(chain_output, chains, sequences, snapshots, cycles)
    changed, enabled = check_macros(output, macros, patterns)

    failures = []
    if failed:
        failures.append(f"{failed} of {len(chains)} chains do not shift as listed")
    if changed:
        failures.append(f"macro contents changed during scan shift in {changed} of {len(macros)} macros")
    if enabled:
        failures.append(f"macro enables not low at a clock edge during scan shift in {enabled} of {len(macros)} "
                        "macros")
    for message in failures[:-1]:
        print(f"{os.path.basename(sys.argv[0])}: FAIL {message}")
    if failures:
        fail(failures[-1])
    print(f"scan shift: PASS, {cycles} shift cycles through {len(chains)} chains, "
          f"{STATE_SNAPSHOTS} snapshots of every flop, {len(macros)} macros unchanged with enables low")


if __name__ == "__main__":
    main()
