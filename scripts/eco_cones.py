#!/usr/bin/env python3
# Fan-in cones of changed registers

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\S")


def say(text):
    print(f"eco_cones: {text}", flush=True)


def fail(text):
    say(f"FAILED: {text}")
    sys.exit(1)


# Read pin directions and classes from LEF
def read_lefs(paths):
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = masters.setdefault(words[1], {"class": "", "outputs": set(), "pins": set()})
                elif master is None:
                    continue
                elif words[0] == "CLASS" and not master["class"]:
                    master["class"] = words[1]
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    master["pins"].add(pin)
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    master["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


# Parse a flat structural netlist
# Each pin connection becomes a list of single-bit nets, most significant
# bit first.
def parse_netlist(path):
    with open(path) as file:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", file.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    widths = {}
    inputs = set()
    instances = []
    position = tokens.index("module")
    position = tokens.index(";", position) + 1
    while tokens[position] != "endmodule":
        word = tokens[position]
        if word in ("input", "output", "inout", "wire"):
            position += 1
            bounds = None
            if tokens[position] == "[":
                bounds = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position].lstrip("\\")
                    widths[name] = bounds
                    if word == "input":
                        inputs.update(bits(name, bounds))
                position += 1
            position += 1
            continue
        if word == "assign":
            fail("the netlist has assign statements, which this script does not follow")
        master, name = word, tokens[position + 1].lstrip("\\")
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            pin = tokens[position + 1]
            start = position + 3
            depth = 0
            position = start
            while depth > 0 or tokens[position] != ")":
                depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                position += 1
            pins[pin] = expand(tokens[start:position], widths)
            position += 1
        instances.append((master, name, pins))
        position = tokens.index(";", position) + 1
    return instances, inputs


def bits(name, bounds):
    if bounds is None:
        return [name]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def expand(tokens, widths):
    if not tokens:
        return []
    if tokens[0] == "{":
        result = []
        part = []
        depth = 0
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                result += expand(part, widths)
                part = []
                continue
            depth += {"{": 1, "}": -1}.get(token, 0)
            part.append(token)
        return result + expand(part, widths)
    if "'" in tokens[0]:
        size, value = tokens[0].split("'")
        number = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()])
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
    name = tokens[0].lstrip("\\")
    if len(tokens) >= 4 and tokens[1] == "[" and tokens[3] == "]":
        return [f"{name}[{tokens[2]}]"]
    if len(tokens) >= 6 and tokens[1] == "[" and tokens[3] == ":":
        return bits(name, (int(tokens[2]), int(tokens[4])))
    return bits(name, widths.get(name))


def pin_bits(pin, nets):
    if len(nets) == 1:
        return [pin]
    return [f"{pin}[{bit}]" for bit in reversed(range(len(nets)))]


# A register is known by its name without the suffix that synthesis adds
def register_name(instance):
    return instance.split("$", 1)[0]


def read_registers(path):
    entries = []
    with open(path) as file:
        for line in file:
            words = line.split("#", 1)[0].split()
            if words:
                entries.append((words[0], words[1] if len(words) > 1 else ""))
    return entries


def tcl(word):
    return "{" + str(word) + "}"


def main():
    parser = argparse.ArgumentParser(description="Write the fan-in cones of changed registers as Tcl data.")
    parser.add_argument("--netlist", required=True, help="synthesized netlist with the change")
    parser.add_argument("--registers", required=True, help="list of changed registers")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell and macro")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the cells and the netlist
    masters = read_lefs(args.lef)
    say(f"{len(masters)} masters from {len(args.lef)} LEF files")
    instances, inputs = parse_netlist(args.netlist)
    say(f"{len(instances)} instances in {args.netlist}")

    # Index every net by its driver
    drivers = {}
    flops = {}
    by_name = {name: (master, pins) for master, name, pins in instances}
    for master, name, pins in instances:
        if master not in masters:
            fail(f"no LEF gives {master} of {name}")
        view = masters[master]
        if "CLK" in view["pins"] and "QN" in view["pins"]:
            flops[register_name(name)] = (master, name, pins)
        for pin, nets in pins.items():
            for bit_name, net in zip(pin_bits(pin, nets), nets):
                if pin in view["outputs"] or bit_name in view["outputs"]:
                    drivers[net] = (master, name, bit_name)

    # Trace each cone back to registers, macros, ports and ties
    cells = {}
    boundary = {}
    registers = []
    for register, neighbour in read_registers(args.registers):
        if register not in flops:
            fail(f"register {register} is not in the netlist")
        master, name, pins = flops[register]
        data_net = pins["D"][0]
        registers.append((register, name, master, data_net, neighbour))
        pending = [data_net]
        cone = 0
        while pending:
            net = pending.pop()
            if net in boundary or net in cells:
                continue
            if net in ("1'b0", "1'b1"):
                fail(f"the cone of {register} reaches the constant {net}, which needs a tie cell")
            if net in inputs:
                boundary[net] = ("port", net, "")
                continue
            if net not in drivers:
                fail(f"net {net} in the cone of {register} has no driver")
            driver_master, driver_name, driver_pin = drivers[net]
            view = masters[driver_master]
            if view["class"].startswith("BLOCK"):
                boundary[net] = ("macro", driver_name, driver_pin)
                continue
            if "CLK" in view["pins"]:
                if driver_pin != "QN":
                    fail(f"the cone of {register} reaches {driver_name}/{driver_pin}, a clock cell")
                boundary[net] = ("register", register_name(driver_name), "QN")
                continue
            cells[net] = driver_name
            cone += 1
            for pin, nets in by_name[driver_name][1].items():
                if pin not in view["outputs"]:
                    pending.extend(nets)
        say(f"{register} ({name}): {cone} new gates in its cone")

    # Write the cells once each, with their connections
    written = {name: by_name[name] for name in cells.values()}
    with open(args.out, "w") as file:
        file.write(f"# Cones of the registers in {args.registers}, from {args.netlist}\n\n")
        file.write("set eco_registers {\n")
        for register, name, master, data_net, neighbour in registers:
            file.write(f"  {{{tcl(register)} {tcl(name)} {tcl(master)} {tcl(data_net)} {tcl(neighbour)}}}\n")
        file.write("}\n\nset eco_boundary {\n")
        for net, (kind, name, pin) in sorted(boundary.items()):
            file.write(f"  {{{tcl(net)} {kind} {tcl(name)} {tcl(pin)}}}\n")
        file.write("}\n\nset eco_cells {\n")
        for name, (master, pins) in sorted(written.items()):
            connections = " ".join(f"{tcl(pin)} {tcl(nets[0])}" for pin, nets in sorted(pins.items()))
            file.write(f"  {{{tcl(name)} {tcl(master)} {{{connections}}}}}\n")
        file.write("}\n")
    kinds = {}
    for kind, _, _ in boundary.values():
        kinds[kind] = kinds.get(kind, 0) + 1
    say(f"{len(written)} gates, {len(boundary)} boundary nets "
        f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})")
    say(f"wrote {args.out}")


if __name__ == "__main__":
    main()
