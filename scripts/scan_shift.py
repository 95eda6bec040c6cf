#!/usr/bin/env python3
# Scan shift bench of a routed level

import argparse
import os
import re
import subprocess
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PARTITIONS = ("mre_walker", "mre_slice")
BUFFERS = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTERS = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOPS = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_\w+$")
CLOCK_GATES = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
NO_PINS = re.compile(r"^(DECAP|FILLER|TAPCELL)\w*_ASAP7_75t_\w+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\S")


def say(text):
    print(f"scan_shift: {text}", flush=True)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name.lstrip("\\")
        self.pins = {}


# Parse a structural netlist
# Every connection is kept as a list of single-bit net names, most
# significant bit first, so that bus pins of a partition can be matched bit
# by bit.
def parse_netlist(path):
    with open(path) as file:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", file.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1].lstrip("\\"))
        position = skip_past(tokens, position, ";")
        while tokens[position] != "endmodule":
            position = parse_item(tokens, position, module)
        modules[module.name] = module
        position += 1
    return modules


def skip_past(tokens, position, mark):
    while tokens[position] != mark:
        position += 1
    return position + 1


def parse_item(tokens, position, module):
    word = tokens[position]
    if word in ("input", "output", "inout", "wire"):
        position += 1
        msb = lsb = None
        if tokens[position] == "[":
            msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
            position += 5
        while tokens[position] != ";":
            name = tokens[position].lstrip("\\")
            if tokens[position] != ",":
                if word != "wire":
                    module.ports.append(name)
                    module.direction[name] = word
                module.width.setdefault(name, (msb, lsb))
            position += 1
        return position + 1
    if word == "assign":
        end = skip_past(tokens, position, ";")
        equals = tokens.index("=", position)
        left = expand(tokens[position + 1:equals], module)
        right = expand(tokens[equals + 1:end - 1], module)
        module.assigns.extend(zip(left, right))
        return end
    instance = Instance(word, tokens[position + 1])
    position += 3
    while tokens[position] != ")":
        if tokens[position] == ",":
            position += 1
            continue
        pin = tokens[position + 1].lstrip("\\")
        depth = 0
        start = position + 3
        position = start
        while depth > 0 or tokens[position] != ")":
            depth += {"(": 1, ")": -1}.get(tokens[position], 0)
            position += 1
        instance.pins[pin] = expand(tokens[start:position], module)
        position += 1
    module.instances.append(instance)
    return skip_past(tokens, position, ";")


def expand(tokens, module):
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        depth = 0
        part = []
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                bits.extend(expand(part, module))
                part = []
                continue
            depth += {"{": 1, "}": -1}.get(token, 0)
            part.append(token)
        bits.extend(expand(part, module))
        return bits
    if "'" in tokens[0]:
        size, value = tokens[0].split("'")
        number = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()])
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
    name = tokens[0].lstrip("\\")
    if len(tokens) >= 4 and tokens[1] == "[" and tokens[3] == "]":
        return [f"{name}[{tokens[2]}]"]
    if len(tokens) >= 6 and tokens[1] == "[" and tokens[3] == ":":
        msb, lsb = int(tokens[2]), int(tokens[4])
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    msb, lsb = module.width.get(name, (None, None))
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def read_netlists(netlists):
    modules = {}
    for path in netlists.values():
        modules.update(parse_netlist(path))
    return modules


def port_bits(module, name):
    msb, lsb = module.width[name]
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# Index drivers and pin bits
# A pin of a partition instance is named by its port bit, as scan_out[2].
class Design:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.drivers = {}
        self.bit_nets = {}
        for module in modules.values():
            self.index(module)

    def output_pins(self, cell):
        if CLOCK_GATES.match(cell):
            return {"GCLK"}
        if cell in self.modules:
            module = self.modules[cell]
            return {name for name in module.ports if module.direction[name] == "output"}
        return self.outputs.get(cell, set())

    def index(self, module):
        drivers = {}
        for name in module.ports:
            if module.direction[name] == "input":
                for bit in port_bits(module, name):
                    drivers[bit] = ("port", bit)
        for instance in module.instances:
            outputs = self.output_pins(instance.cell)
            child = self.modules.get(instance.cell)
            for pin, nets in instance.pins.items():
                names = port_bits(child, pin) if child else [pin] * len(nets)
                for name, net in zip(names, nets):
                    self.bit_nets[(module.name, instance.name, name)] = net
                    if pin in outputs:
                        drivers[net] = ("cell", instance, name)
        for left, right in module.assigns:
            drivers[left] = ("assign", right)
        self.drivers[module.name] = drivers

    def pin_net(self, module, instance, pin):
        return self.bit_nets.get((module, instance.name, pin))


class TraceError(Exception):
    pass


# Walk one chain back from its scan output
# A context is the list of (module, instance) pairs from the top down, so a
# chain can leave a partition through its scan input and carry on above.
def trace_chain(design, top, chain):
    flops = []
    inverters = 0
    context = []
    module = top
    net = f"scan_out[{chain}]"
    for _ in range(1_000_000):
        driver = design.drivers[module].get(net)
        if driver is None:
            raise TraceError(f"net {net} in {module} has no driver")
        if driver[0] == "assign":
            net = driver[1]
            continue
        if driver[0] == "port":
            if not context:
                match = re.fullmatch(r"scan_in\[(\d+)\]", net)
                if not match:
                    raise TraceError(f"chain reaches input {net}")
                return list(reversed(flops)), inverters, int(match.group(1))
            parent, instance = context.pop()
            net = design.pin_net(parent, instance, net)
            module = parent
            continue
        _, instance, pin = driver
        cell = instance.cell
        prefix = "".join(f"{item.name}/" for _, item in context)
        if cell in design.modules:
            context.append((module, instance))
            module = cell
            net = pin
        elif SCAN_FLOPS.match(cell):
            flops.append((prefix + instance.name, context[:], module, instance))
            inverters += 1
            net = design.pin_net(module, instance, "SI")
        elif BUFFERS.match(cell):
            net = design.pin_net(module, instance, "A")
        elif INVERTERS.match(cell):
            inverters += 1
            net = design.pin_net(module, instance, "A")
        else:
            raise TraceError(f"chain passes through {prefix}{instance.name} ({cell})")
        if net is None or net.startswith("1'b"):
            raise TraceError(f"chain is cut at {prefix}{instance.name} ({cell})")
    raise TraceError("chain does not end")


# Find the clock port behind a flop
def clock_root(design, context, module, instance):
    context = context[:]
    net = design.pin_net(module, instance, "CLK")
    for _ in range(256):
        if net is None or net.startswith("1'b"):
            return None
        driver = design.drivers[module].get(net)
        if driver is None:
            return None
        if driver[0] == "assign":
            net = driver[1]
        elif driver[0] == "port":
            if not context:
                return net
            parent, item = context.pop()
            net = design.pin_net(parent, item, net)
            module = parent
        else:
            _, item, _ = driver
            if CLOCK_GATES.match(item.cell) or SCAN_FLOPS.match(item.cell):
                net = design.pin_net(module, item, "CLK")
            elif BUFFERS.match(item.cell) or INVERTERS.match(item.cell):
                net = design.pin_net(module, item, "A")
            else:
                return None
    return None


# Read the chain plan
def package_value(name):
    with open(os.path.join(PROJECT, "rtl/common/mre_pkg.sv")) as file:
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", file.read())
    if not match:
        raise SystemExit(f"scan_shift: mre_pkg has no {name}")
    return int(match.group(1))


def read_stitch_report(path):
    chains = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 5 and fields[0].isdigit():
                chains[int(fields[0])] = {
                    "clock": fields[1],
                    "length": int(fields[2]),
                    "first": fields[3].replace("\\", ""),
                    "last": fields[4].replace("\\", ""),
                }
    return chains


# Take the latest stitching of a level
# The clock tree stage stitches the chains again in leaf order, and an ECO
# that adds a flop to a chain writes its own report.
def stitch_report(directory):
    for name in ("6_final_scan.rpt", "4_cts_scan.rpt", "3_place_scan.rpt"):
        path = os.path.join(directory, name)
        if os.path.exists(path):
            return path
    raise SystemExit(f"scan_shift: no stitching report in {directory}")


def chain_plan(level, build):
    reports = {name: read_stitch_report(stitch_report(os.path.join(build, name)))
               for name in (level,) + (PARTITIONS if level == "mre_top" else ())}
    if level != "mre_top":
        return {index: dict(entry, owner="") for index, entry in reports[level].items()}
    walker = package_value("WALKER_CHAINS")
    slice_chains = package_value("SLICE_CHAINS")
    plan = {}
    for index in range(walker):
        plan[index] = dict(reports["mre_walker"][index], owner="u_walker/")
    for slice_number in range(4):
        for index in range(slice_chains):
            plan[walker + slice_number * slice_chains + index] = dict(
                reports["mre_slice"][index], owner=f"u_slice{slice_number}/")
    for index, entry in reports["mre_top"].items():
        plan[index] = dict(entry, owner="")
    expected = walker + 4 * slice_chains + package_value("TOP_CORE_CHAINS") + package_value("TOP_FABRIC_CHAINS")
    if sorted(plan) != list(range(expected)):
        raise SystemExit(f"scan_shift: the stitching reports give chains {sorted(plan)}, not 0 to {expected - 1}")
    return plan


# Write a netlist copy with one chain link cut
# The scan input of the chain's middle flop is tied low, so the bench must
# see a chain one flop shorter with a constant behind the cut.
def cut_link(path, out_path, chain_flop):
    with open(path) as file:
        text = file.read()
    pattern = re.compile(r"(SDF\w+\s+\\?" + re.escape(chain_flop) + r"\s*\(.*?\.SI\()([^)]*)\)", re.S)
    text, count = pattern.subn(r"\g<1>1'b0)", text, count=1)
    if count != 1:
        raise SystemExit(f"scan_shift: could not cut the link at {chain_flop}")
    with open(out_path, "w") as file:
        file.write(text)


# Build the cell models from Liberty
# The clock gates are wrapped around the project's own model, because their
# Liberty function is a state table, and cells without signal pins get empty
# modules.
def write_cell_models(out_dir, liberty_files, cells):
    models = os.path.join(out_dir, "cells.v")
    command = ["yosys", "-q", "-p",
               f"read_liberty -ignore_miss_func -ignore_miss_dir {' '.join(liberty_files)}; "
               f"write_verilog -noattr {models}"]
    subprocess.run(command, check=True)
    with open(models) as file:
        text = file.read()
    defined = set(re.findall(r"^module (\w+)\(", text, flags=re.M))
    with open(models, "w") as file:
        file.write("`timescale 1ns/1ps\n\n" + text)
    extra = os.path.join(out_dir, "cells_extra.v")
    with open(extra, "w") as file:
        file.write("`timescale 1ns/1ps\n\n")
        for cell in sorted(cells):
            if cell in defined or cell == "ICGx1_ASAP7_75t_L":
                continue
            if CLOCK_GATES.match(cell):
                file.write(f"module {cell} (input CLK, input ENA, input SE, output GCLK);\n"
                           f"  ICGx1_ASAP7_75t_L u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                           f"endmodule\n\n")
            elif NO_PINS.match(cell):
                file.write(f"module {cell} ();\nendmodule\n\n")
    return models, extra


def cell_outputs(models):
    outputs = {}
    with open(models) as file:
        for name, body in re.findall(r"^module (\w+)\(.*?\);(.*?)^endmodule", file.read(), flags=re.M | re.S):
            outputs[name] = set(re.findall(r"^\s*output (\w+);", body, flags=re.M))
    return outputs


def liberty_files():
    directory = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    files = []
    for flavour in ("LVT", "SLVT"):
        files += [f"{directory}/asap7sc7p5t_SEQ_{flavour}_SS_nldm_220123.lib",
                  f"{directory}/asap7sc7p5t_INVBUF_{flavour}_SS_nldm_220122.lib.gz",
                  f"{directory}/asap7sc7p5t_SIMPLE_{flavour}_SS_nldm_211120.lib.gz",
                  f"{directory}/asap7sc7p5t_AO_{flavour}_SS_nldm_211120.lib.gz",
                  f"{directory}/asap7sc7p5t_OA_{flavour}_SS_nldm_211120.lib.gz"]
    return files


# Write the bench
# Each phase runs a set of clocks at 10 ns. A chain on a running clock must
# give back its pattern after exactly its length, and a chain on a stopped
# clock must hold its output.
def write_bench(path, top, chains, phases, margin):
    count = len(chains)
    lengths = ", ".join(str(chains[index]["length"]) for index in range(count))
    inverts = ", ".join(str(chains[index]["invert"]) for index in range(count))
    clocks = ", ".join(f"\"{chains[index]['clock']}\"" for index in range(count))
    inputs = [name for name in top.ports if top.direction[name] == "input"]
    outputs = [name for name in top.ports if top.direction[name] == "output"]
    clock_ports = [name for name in ("clk_core", "clk_fabric") if name in inputs]
    lines = [
        "// Scan shift bench, written at run time",
        "",
        "`timescale 1ns/1ps",
        "",
        "module tb;",
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int MARGIN = {margin};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam bit INVERT [CHAINS] = '{{{inverts}}};",
        f"  localparam string CLOCK [CHAINS] = '{{{clocks}}};",
        "",
    ]
    for name in inputs + outputs:
        msb, lsb = top.width[name]
        vector = f" [{msb}:{lsb}]" if msb is not None else ""
        lines.append(f"  logic{vector} {name};")
    lines += [
        "",
        "  int mismatches [CHAINS];",
        "  int compared [CHAINS];",
        "  bit pattern [CHAINS][];",
        "  logic held [CHAINS];",
        "  int failures;",
        "",
        f"  {top.name} dut (",
        ",\n".join(f"    .{name}({name})" for name in inputs + outputs),
        "  );",
        "",
        "  // xorshift pattern, one stream per chain and phase",
        "  function automatic void fill_pattern(int chain, int phase, int cycles);",
        "    bit [31:0] state;",
        "    state = 32'h9e3779b9 ^ (chain * 32'h85ebca6b) ^ (phase * 32'hc2b2ae35);",
        "    pattern[chain] = new[cycles];",
        "    for (int cycle = 0; cycle < cycles; cycle++) begin",
        "      state ^= state << 13;",
        "      state ^= state >> 17;",
        "      state ^= state << 5;",
        "      pattern[chain][cycle] = state[0];",
        "    end",
        "  endfunction",
        "",
        "  // one shift phase on the named clocks",
        "  task automatic shift(int phase, bit run_core, bit run_fabric);",
        "    int cycles;",
        "    bit running [CHAINS];",
        "    cycles = MARGIN;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      running[chain] = CLOCK[chain] == \"clk_core\" ? run_core : run_fabric;",
        "      if (running[chain] && LENGTH[chain] + MARGIN > cycles) begin",
        "        cycles = LENGTH[chain] + MARGIN;",
        "      end",
        "      fill_pattern(chain, phase, cycles);",
        "      held[chain] = scan_out[chain];",
        "    end",
        "    $display(\"scan_shift: phase %0d, clk_core %s, clk_fabric %s, %0d cycles\", phase,",
        "             run_core ? \"runs\" : \"stopped\", run_fabric ? \"runs\" : \"stopped\", cycles);",
        "    for (int cycle = 0; cycle < cycles; cycle++) begin",
        "      #1;",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        scan_in[chain] = pattern[chain][cycle];",
        "      end",
        "      #3;",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        check_bit(chain, cycle, running[chain]);",
        "      end",
        "      #1;",
    ] + [f"      if (run_{name[4:]}) {name} = 1'b1;" for name in clock_ports] + [
        "      #5;",
    ] + [f"      {name} = 1'b0;" for name in clock_ports] + [
        "      if (cycle % 500 == 499) begin",
        "        $display(\"scan_shift: phase %0d, %0d cycles shifted\", phase, cycle + 1);",
        "      end",
        "    end",
        "  endtask",
        "",
        "  task automatic check_bit(int chain, int cycle, bit running);",
        "    logic expected;",
        "    if (running) begin",
        "      if (cycle < LENGTH[chain]) begin",
        "        return;",
        "      end",
        "      expected = pattern[chain][cycle - LENGTH[chain]] ^ INVERT[chain];",
        "    end else begin",
        "      expected = held[chain];",
        "    end",
        "    compared[chain]++;",
        "    if (scan_out[chain] !== expected || $isunknown(expected)) begin",
        "      mismatches[chain]++;",
        "      if (mismatches[chain] <= 3) begin",
        "        $display(\"scan_shift: chain %0d cycle %0d gave %b, expected %b\", chain, cycle, scan_out[chain], expected);",
        "      end",
        "    end",
        "  endtask",
        "",
        "  initial begin",
    ]
    for name in inputs:
        if name == "scan_en":
            lines.append("    scan_en = 1'b1;")
        elif re.fullmatch(r"rst\w*_n", name):
            lines.append(f"    {name} = '1;")
        else:
            lines.append(f"    {name} = '0;")
    lines.append("")
    lines.append("    // shift every chain")
    for number, (run_core, run_fabric) in enumerate(phases, start=1):
        lines.append(f"    shift({number}, 1'b{run_core}, 1'b{run_fabric});")
    lines += [
        "",
        "    // report each chain",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      $display(\"scan_shift: chain %2d on %s, %4d flops, %s, %0d bits compared, %0d mismatches\", chain,",
        "               CLOCK[chain], LENGTH[chain], INVERT[chain] ? \"inverting\" : \"not inverting\",",
        "               compared[chain], mismatches[chain]);",
        "      if (mismatches[chain] > 0 || compared[chain] < MARGIN) begin",
        "        failures++;",
        "      end",
        "    end",
        "    if (failures > 0) begin",
        "      $error(\"scan_shift: %0d chains failed\", failures);",
        "    end else begin",
        "      $display(\"scan_shift: every chain passed\");",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the scan shift bench of one level.")
    parser.add_argument("--level", required=True, choices=("mre_walker", "mre_slice", "mre_top"))
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--cut", type=int, default=None, help="cut one link of this chain in a copy of the netlist")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    failures = 0

    # Collect the netlists
    levels = [args.level] + (list(PARTITIONS) if args.level == "mre_top" else [])
    netlists = {}
    for level in levels:
        path = os.path.join(args.build, level, "6_final.v")
        if not os.path.exists(path):
            raise SystemExit(f"scan_shift: no netlist {path}")
        netlists[level] = path
    plan = chain_plan(args.level, args.build)
    say(f"{args.level}, {len(plan)} chains, netlists {' '.join(netlists.values())}")

    # Read the netlists and build the cell models
    say("reading the netlists")
    modules = read_netlists(netlists)
    cells = {instance.cell for module in modules.values() for instance in module.instances} - set(modules)
    say(f"{len(cells)} cell types, building their models from Liberty")
    models, extra = write_cell_models(args.out, liberty_files(), cells)
    outputs = cell_outputs(models)
    design = Design(modules, outputs)
    macros = sorted(cell for cell in cells if cell not in outputs and not NO_PINS.match(cell) and not CLOCK_GATES.match(cell))
    macro_models = []
    for macro in macros:
        path = os.path.join(PROJECT, "model/macros", f"{macro}.sv")
        if not os.path.exists(path):
            raise SystemExit(f"scan_shift: no model for cell {macro}")
        macro_models.append(path)

    # Cut a link on request
    if args.cut is not None:
        flops, _, _ = trace_chain(design, args.level, args.cut)
        name, _, module, instance = flops[len(flops) // 2]
        cut_path = os.path.join(args.out, f"{module}_cut.v")
        say(f"cutting chain {args.cut} at the scan input of {name} in a copy of the {module} netlist")
        cut_link(netlists[module], cut_path, instance.name)
        netlists[module] = cut_path
        modules = read_netlists(netlists)
        design = Design(modules, outputs)

    # Trace every chain
    for index in sorted(plan):
        entry = plan[index]
        try:
            flops, inverters, start = trace_chain(design, args.level, index)
        except TraceError as error:
            say(f"FAIL chain {index}: {error}")
            failures += 1
            entry["invert"] = entry["length"] % 2
            continue
        problems = []
        if start != index:
            problems.append(f"starts at scan_in[{start}]")
        if len(flops) != entry["length"]:
            problems.append(f"has {len(flops)} flops, the stitching gave {entry['length']}")
        names = [name for name, _, _, _ in flops]
        if names and (names[0] != entry["owner"] + entry["first"] or names[-1] != entry["owner"] + entry["last"]):
            problems.append(f"runs from {names[0]} to {names[-1]}, the stitching gave {entry['first']} to {entry['last']}")
        roots = {}
        for name, context, module, instance in flops:
            root = clock_root(design, context, module, instance)
            roots.setdefault(root, name)
        if list(roots) != [entry["clock"]]:
            problems.append("mixes clocks " + ", ".join(f"{root} (such as {name})" for root, name in roots.items()))
        entry["invert"] = inverters % 2
        say(f"chain {index:2d} on {entry['clock']}, {len(flops)} flops, {inverters - len(flops)} inverters, "
            f"{'inverting' if entry['invert'] else 'not inverting'}")
        for problem in problems:
            say(f"FAIL chain {index} {problem}")
            failures += 1

    # Write the bench and its file list
    phases = [(1, 1)]
    if len({entry["clock"] for entry in plan.values()}) > 1:
        phases += [(1, 0), (0, 1)]
    bench = os.path.join(args.out, "tb.sv")
    write_bench(bench, modules[args.level], plan, phases, args.margin)
    with open(os.path.join(args.out, "files.f"), "w") as file:
        sources = [models, extra, os.path.join(PROJECT, "model/cells/ICGx1_ASAP7_75t_L.sv")]
        sources += macro_models + list(netlists.values()) + [bench]
        file.write("\n".join(os.path.abspath(source) for source in sources) + "\n")
    say(f"bench in {bench}")
    if failures:
        say(f"FAILED with {failures} findings in the netlist")
        sys.exit(1)
    say("netlist chains match the stitching")


if __name__ == "__main__":
    main()
