#!/usr/bin/env python3
# Power of a sign-off run by class, register, net and repair

import argparse
import gzip
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import parse_netlist, port_bits  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
NO_POWER = re.compile(r"^(DECAP|FILLER|TAPCELL)\w*_ASAP7_75t_\w+$")
FLOPS = re.compile(r"^(S?DF|DHL|DLL)\w*_ASAP7_75t_\w+$")
CLOCK_GATES = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
BUFFERS = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_\w+$")
DRIVE = re.compile(r"^(?P<base>\w+?)x(?P<drive>p\d+|\d+(?:p\d+)?)(?:f|DC|R)?_ASAP7_75t_(?P<vt>R|L|SL)$")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
REPAIR_NAMES = (
    ("repair: rebuffers", re.compile(r"^rebuffer\d+$")),
    ("repair: slew buffers", re.compile(r"^load_slew\d+$")),
    ("repair: remapped gates", re.compile(r"^remap\d+$")),
    ("repair: other buffers", re.compile(r"^(split|wire|max_cap|max_length|clone|place|gate)\d+$")),
)
HOLD_NAME = re.compile(r"^hold\d+$")
PORT_BUFFER_NAME = re.compile(r"^(input|output)\d+$")
SPARE_NAME = re.compile(r"^spare_")
BLOCKS = ("mre_walker", "mre_slice")


def say(text):
    print(f"power_breakdown: {text}", flush=True)


def fail(text):
    say(f"FAILED: {text}")
    sys.exit(1)


def need(path):
    if not os.path.exists(path):
        fail(f"missing {path}")
    return path


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# Liberty: pin directions, clock pins, input capacitance, supply
class Library:
    def __init__(self):
        self.cells = {}
        self.macros = set()
        self.voltage = None

    def read(self, path):
        unit = 1e-15
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        with open_text(path) as file:
            for line in file:
                text = line.strip()
                match = re.match(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
                if match:
                    unit = float(match.group(1)) * {"ff": 1e-15, "pf": 1e-12}[match.group(2).lower()]
                match = re.match(r"nom_voltage\s*:\s*([\d.]+)", text)
                if match and self.voltage is None:
                    self.voltage = float(match.group(1))
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text)
                if match:
                    cell = self.cells.setdefault(match.group(1), {})
                    cell_depth = depth
                    if not re.search(r"_ASAP7_75t_", match.group(1)):
                        self.macros.add(match.group(1))
                match = re.match(r"(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text)
                if match and cell is not None and pin is None:
                    name = re.sub(r"\[\d+\]$", "", match.group(2))
                    pin = cell.setdefault(name, {"direction": None, "cap": None, "clock": False})
                    pin_depth = depth
                if pin is not None:
                    match = re.match(r"direction\s*:\s*(\w+)", text)
                    if match:
                        pin["direction"] = match.group(1)
                    match = re.match(r"capacitance\s*:\s*([\d.eE+-]+)", text)
                    if match and pin["cap"] is None:
                        pin["cap"] = float(match.group(1)) * unit
                    if re.match(r"clock\s*:\s*true", text):
                        pin["clock"] = True
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None

    def outputs(self, cell):
        return {name for name, pin in self.cells.get(cell, {}).items() if pin["direction"] == "output"}

    def is_clock(self, cell, pin):
        return self.cells.get(cell, {}).get(pin, {}).get("clock", False)

    def cap(self, cell, pin):
        return self.cells.get(cell, {}).get(pin, {}).get("cap") or 0.0


def tcl_list(path, variable):
    with open(path) as file:
        for line in file:
            if line.startswith(f"set {variable} [list "):
                return re.findall(r'"([^"]+)"', line)
    fail(f"no {variable} in {path}")


def read_activity(path):
    activity = {}
    with open(path) as file:
        for line in file:
            match = ACTIVITY.match(line.strip())
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_power(path):
    power = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected columns in {path}")
        for line in file:
            words = line.rstrip("\n").split("\t")
            power[words[0]] = (words[1], *map(float, words[2:6]))
    return power


def read_spef_caps(path):
    names = {}
    caps = {}
    scale = 1e-12
    in_map = False
    with open(path) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * {"PF": 1e-12, "FF": 1e-15}[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1].replace("\\", "")
                elif line.startswith("*PORTS") or line.startswith("*POWER") or line.startswith("*GROUND"):
                    in_map = False
            elif line.startswith("*D_NET"):
                in_map = False
                words = line.split()
                caps[names.get(words[1], words[1].replace("\\", ""))] = float(words[2]) * scale
    return caps


def read_port_loads(path):
    loads = {}
    if os.path.exists(path):
        for value, name in re.findall(r"set_load -pin_load ([\d.eE+-]+) \[get_ports \{([^}]+)\}\]", open(path).read()):
            loads[name] = float(value) * 1e-12
    return loads


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "(own)"


def group_of(name):
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"(\[\d+\])+$", "", name)


def drive_of(cell):
    match = DRIVE.match(cell)
    if not match:
        return None, None, None
    text = match.group("drive")
    drive = float("0." + text[1:]) if text.startswith("p") else float(text.replace("p", "."))
    return match.group("base"), drive, match.group("vt")


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


# One level's netlist, activity and power
class Level:
    def __init__(self, run, library):
        self.run = run
        self.report = json.load(open(need(os.path.join(run, "report.json"))))
        self.name = self.report["name"]
        self.top = self.report["top"]
        self.figures = self.report["figures"]
        self.library = library
        say(f"{self.name}: reading power, activity and netlist of {run}")
        self.power = read_power(need(os.path.join(run, "power/instances.tsv")))
        self.activity = read_activity(need(os.path.join(run, "activity/activity.tcl")))
        modules = parse_netlist(need(os.path.join(run, "layout/final.v")))
        if self.top not in modules:
            fail(f"no module {self.top} in {run}/layout/final.v")
        self.module = modules[self.top]
        self.instances = {instance.name: instance for instance in self.module.instances}
        missing = [name for name, entry in self.power.items() if name not in self.instances and not NO_POWER.match(entry[0])]
        if missing:
            fail(f"{len(missing)} instances of instances.tsv are not in the netlist, such as {missing[0]}")
        self.index()
        self.trace_clocks()

    # Drivers and loads of every net bit
    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        self.pin_net = {}
        alias = {}
        for left, right in self.module.assigns:
            alias[left] = right
        self.alias = alias
        for name in self.module.ports:
            for bit in port_bits(self.module, name):
                if self.module.direction[name] == "input":
                    self.driver[bit] = ("port", bit, None)
                else:
                    self.loads[self.resolve(bit)].append(("port", bit, None))
        for instance in self.module.instances:
            if NO_POWER.match(instance.cell):
                continue
            outputs = self.library.outputs(instance.cell)
            if instance.cell not in self.library.cells:
                fail(f"no Liberty for {instance.cell}")
            for pin, nets in instance.pins.items():
                width = len(nets)
                for position, net in enumerate(nets):
                    bit = f"{pin}[{width - 1 - position}]" if width > 1 else pin
                    net = self.resolve(net)
                    self.pin_net[(instance.name, bit)] = net
                    if pin in outputs:
                        self.driver[net] = ("cell", instance, bit)
                    else:
                        self.loads[net].append(("cell", instance, bit))

    def resolve(self, net):
        for _ in range(100):
            if net not in self.alias:
                return net
            net = self.alias[net]
        return net

    def pin_activity(self, instance, bit):
        return self.activity.get(f"{instance}.{bit}")

    def net_activity(self, net):
        driver = self.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return self.activity.get(driver[1])
        return self.pin_activity(driver[1].name, driver[2])

    # Clock network: nets and cells from the clock pins back to the ports
    def trace_clocks(self):
        self.clock_nets = set()
        self.clock_cells = set()
        self.clock_of_net = {}
        for instance in self.module.instances:
            if NO_POWER.match(instance.cell):
                continue
            for pin, nets in instance.pins.items():
                if self.library.is_clock(instance.cell, pin) and pin not in self.library.outputs(instance.cell):
                    for net in nets:
                        self.clock_root(self.resolve(net))

    def clock_root(self, net):
        if net in self.clock_of_net:
            return self.clock_of_net[net]
        self.clock_of_net[net] = (None, False)
        driver = self.driver.get(net)
        result = (None, False)
        if driver is None:
            pass
        elif driver[0] == "port":
            result = (driver[1], False)
            self.clock_nets.add(net)
        else:
            instance = driver[1]
            if CLOCK_GATES.match(instance.cell):
                root, _ = self.clock_root(self.pin_net[(instance.name, "CLK")])
                result = (root, True)
            elif BUFFERS.match(instance.cell) and (instance.name, "A") in self.pin_net:
                result = self.clock_root(self.pin_net[(instance.name, "A")])
            if result[0] is not None:
                self.clock_nets.add(net)
                self.clock_cells.add(instance.name)
        self.clock_of_net[net] = result
        return result

    def clock_cycles(self, root):
        rate = self.activity.get(root)
        return rate[0] / 2.0 if rate else None

    def is_macro(self, name):
        return self.instances[name].cell in self.library.macros

    # Classes of every instance with power
    def classify(self):
        self.kind = {}
        for name, (cell, *_rest) in self.power.items():
            if NO_POWER.match(cell):
                continue
            if cell in self.library.macros:
                kind = "memory" if cell not in BLOCKS else "partition"
            elif SPARE_NAME.match(name):
                kind = "spare flops" if FLOPS.match(cell) else "spare gates"
            elif CLOCK_GATES.match(cell):
                kind = "clock gates"
            elif name in self.clock_cells or name.startswith("clkbuf_"):
                kind = "clock buffers"
            elif FLOPS.match(cell):
                kind = "flop"
            elif HOLD_NAME.match(name):
                kind = "hold buffers"
            elif PORT_BUFFER_NAME.match(name):
                kind = "port buffers"
            else:
                kind = next((label for label, pattern in REPAIR_NAMES if pattern.match(name)), "logic")
            self.kind[name] = kind
        self.attribute_logic()

    # Units of the combinational logic
    # Synthesis names its gates by content, so a gate takes the unit of the
    # registers, memories and partitions that it feeds. A gate that feeds
    # several takes the unit that also drives it, and is counted as shared
    # where that still leaves more than one.
    def attribute_logic(self):
        sys.setrecursionlimit(100000)
        forward = {}
        backward = {}

        def ends(net):
            if net in forward:
                return forward[net]
            forward[net] = frozenset()
            found = set()
            for load in self.loads.get(net, []):
                if load[0] == "port":
                    found.add("(ports)")
                    continue
                instance, bit = load[1], load[2]
                kind = self.kind.get(instance.name)
                if kind is None or kind in ("clock buffers", "clock gates", "spare gates", "spare flops"):
                    continue
                if kind in ("flop", "memory", "partition"):
                    if not self.library.is_clock(instance.cell, bit.split("[")[0]):
                        found.add(unit_of(instance.name))
                    continue
                for pin in self.library.outputs(instance.cell):
                    out = self.pin_net.get((instance.name, pin))
                    if out is not None:
                        found |= ends(out)
            forward[net] = frozenset(found)
            return forward[net]

        def starts(net):
            if net in backward:
                return backward[net]
            backward[net] = frozenset()
            driver = self.driver.get(net)
            found = set()
            if driver is None:
                pass
            elif driver[0] == "port":
                found.add("(ports)")
            else:
                instance = driver[1]
                kind = self.kind.get(instance.name)
                if kind in ("flop", "memory", "partition"):
                    found.add(unit_of(instance.name))
                elif kind is not None:
                    outputs = self.library.outputs(instance.cell)
                    for pin in instance.pins:
                        source = self.pin_net.get((instance.name, pin))
                        if pin not in outputs and source is not None:
                            found |= starts(source)
            backward[net] = frozenset(found)
            return backward[net]

        self.unit = {}
        for name, kind in self.kind.items():
            if kind != "logic":
                continue
            instance = self.instances[name]
            fed = set()
            feeding = set()
            for pin in self.library.outputs(instance.cell):
                net = self.pin_net.get((name, pin))
                if net is not None:
                    fed |= ends(net)
            for pin in instance.pins:
                if pin not in self.library.outputs(instance.cell):
                    net = self.pin_net.get((name, pin))
                    if net is not None:
                        feeding |= starts(net)
            fed.discard("(ports)")
            feeding.discard("(ports)")
            candidates = fed or feeding
            if len(fed) > 1 and fed & feeding:
                candidates = fed & feeding
            if not candidates:
                self.unit[name] = "(ports)"
            elif len(candidates) == 1:
                self.unit[name] = next(iter(candidates))
            else:
                self.unit[name] = "shared: " + ", ".join(sorted(candidates))

    def standard_cells(self):
        return {name: self.power[name] for name, kind in self.kind.items() if kind not in ("memory", "partition")}

    def macro_liberty_w(self):
        return sum(self.power[name][4] for name, kind in self.kind.items() if kind in ("memory", "partition"))


# Table 1: power by class
def class_rows(level):
    rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0])

    def add(label, name, internal, switching, leakage):
        row = rows[label]
        row[0] += 1
        row[1] += internal
        row[2] += switching
        row[3] += leakage

    for name, (cell, internal, switching, leakage, total) in level.standard_cells().items():
        kind = level.kind[name]
        if kind == "flop":
            add("register clock pins (flop internal)", name, internal, 0.0, leakage)
            add("register outputs (flop switching)", name, 0.0, switching, 0.0)
        elif kind == "logic":
            unit = level.unit[name]
            add(f"logic: {unit}" if not unit.startswith("shared") else "logic: shared by units", name, internal, switching, leakage)
        else:
            add(kind, name, internal, switching, leakage)
    rows["register outputs (flop switching)"][0] = 0
    return rows


CLASS_ORDER = ("clock buffers", "clock gates", "register clock pins (flop internal)", "register outputs (flop switching)")
TAIL_ORDER = ("hold buffers", "port buffers", "spare gates", "spare flops") + tuple(label for label, _ in REPAIR_NAMES)


def ordered(rows):
    labels = [label for label in CLASS_ORDER if label in rows]
    labels += sorted((label for label in rows if label.startswith("logic: ") and label != "logic: shared by units"),
                     key=lambda label: -(rows[label][1] + rows[label][2]))
    labels += [label for label in ("logic: shared by units",) if label in rows]
    labels += [label for label in TAIL_ORDER if label in rows]
    labels += sorted(label for label in rows if label not in labels)
    return labels


def class_table(out, level, rows, scale=1.0, title=None):
    standard = sum(row[1] + row[2] + row[3] for row in rows.values()) * scale
    leakage = sum(row[3] for row in rows.values()) * scale
    out.write(f"{'class':<44} {'cells':>7} {'mW':>9} {'%':>6}\n")
    for label in ordered(rows):
        count, internal, switching, _ = rows[label]
        dynamic = (internal + switching) * scale * 1e3
        out.write(f"{label:<44} {count if count else '':>7} {dynamic:>9.4f} {percent(dynamic, standard * 1e3):>6.2f}\n")
    out.write(f"{'leakage (every standard cell)':<44} {'':>7} {leakage * 1e3:>9.4f} {percent(leakage, standard):>6.2f}\n")
    out.write(f"{'standard cells':<44} {'':>7} {standard * 1e3:>9.4f} {100.0:>6.2f}\n")
    return standard


def memory_lines(out, level):
    figures = level.figures
    liberty = level.macro_liberty_w() * 1e3
    total_tsv = sum(entry[4] for entry in level.power.values()) * 1e3
    added = figures["power_mw"] - total_tsv
    memories = [name for name, kind in level.kind.items() if kind == "memory"]
    blocks = [name for name, kind in level.kind.items() if kind == "partition"]
    out.write(f"power_mw {figures['power_mw']:.4f}, macro_power_mw {figures['macro_power_mw']:.4f}\n")
    what = f"{len(memories)} memories" if memories else f"{len(blocks)} partitions, each with its own run's power"
    out.write(f"macros as counted: {what}, Liberty {liberty:.4f} mW + macro_mw {added:.4f} mW "
              f"= {liberty + added:.4f} mW ({percent(liberty + added, figures['power_mw']):.1f}% of power_mw)\n")
    return liberty + added


def clock_pin_share(level):
    # Flops whose pins other than the clock never toggle give the energy of
    # one clock pin toggle, master by master, and every flop's clock pin
    # rate then gives its clock share.
    idle = defaultdict(list)
    flops = []
    for name, kind in level.kind.items():
        if kind != "flop":
            continue
        instance = level.instances[name]
        clock = (level.pin_activity(name, "CLK") or (0.0, 0))[0]
        pins = [pin for pin in instance.pins if pin != "CLK"]
        quiet = all((level.pin_activity(name, pin) or (1.0, 0))[0] == 0 for pin in pins)
        flops.append((instance.cell, clock, level.power[name][1]))
        if quiet and clock > 0:
            idle[instance.cell].append(level.power[name][1] / clock)
    energy = {cell: sum(values) / len(values) for cell, values in idle.items()}
    clock = sum(rate * energy[cell] for cell, rate, _ in flops if cell in energy)
    covered = sum(internal for cell, _, internal in flops if cell in energy)
    quiet_count = sum(len(values) for values in idle.values())
    return clock, covered, quiet_count, len(flops)


# Table 2: register groups
def register_groups(level):
    groups = {}
    for name, kind in level.kind.items():
        if kind != "flop":
            continue
        instance = level.instances[name]
        clock_net = level.pin_net.get((name, "CLK"))
        root, gated = level.clock_root(clock_net) if clock_net else (None, False)
        cycles = level.clock_cycles(root) if root else None
        output = next((pin for pin in ("QN", "Q") if (name, pin) in level.pin_net), None)
        toggles = level.pin_activity(name, output) if output else None
        clock_pin = level.pin_activity(name, "CLK")
        entry = groups.setdefault(group_of(name), {"flops": 0, "gated": 0, "roots": set(), "loads": [], "clock_on": [],
                                                   "power": 0.0, "unknown": 0})
        entry["flops"] += 1
        entry["gated"] += gated
        entry["roots"].add(root or "?")
        entry["power"] += level.power[name][1] + level.power[name][2] + level.power[name][3]
        if cycles and toggles is not None:
            entry["loads"].append(toggles[0] / cycles)
        else:
            entry["unknown"] += 1
        if cycles and clock_pin is not None:
            entry["clock_on"].append(clock_pin[0] / 2.0 / cycles)
    return groups


def group_table(out, groups):
    def order(item):
        name, entry = item
        busiest = max(entry["loads"]) if entry["loads"] else 1.0
        return (entry["gated"] > 0, busiest, -entry["power"])

    out.write(f"{'register group':<52} {'unit':<14} {'flops':>5} {'gated':>6} {'clock':<10} {'clk on %':>8} "
              f"{'load %':>7} {'mean %':>7} {'uW':>8}\n")
    for name, entry in sorted(groups.items(), key=order):
        gated = "yes" if entry["gated"] == entry["flops"] else "no" if entry["gated"] == 0 else f"{entry['gated']}/{entry['flops']}"
        loads = entry["loads"]
        busiest = f"{100 * max(loads):.2f}" if loads else "n/a"
        mean = f"{100 * sum(loads) / len(loads):.2f}" if loads else "n/a"
        clock_on = f"{100 * sum(entry['clock_on']) / len(entry['clock_on']):.1f}" if entry["clock_on"] else "n/a"
        out.write(f"{name:<52} {unit_of(name):<14} {entry['flops']:>5} {gated:>6} {','.join(sorted(entry['roots'])):<10} "
                  f"{clock_on:>8} {busiest:>7} {mean:>7} {entry['power'] * 1e6:>8.2f}\n")


# Table 3: nets by switching power
def net_switching(level, caps, port_loads):
    voltage = level.library.voltage
    nets = []
    for net, loads in level.loads.items():
        if net in level.clock_nets or net.startswith("1'b"):
            continue
        activity = level.net_activity(net)
        if activity is None or activity[0] == 0:
            continue
        cap = caps.get(net, 0.0)
        for load in loads:
            if load[0] == "port":
                cap += port_loads.get(load[1], 0.0)
            else:
                cap += level.library.cap(load[1].cell, load[2].split("[")[0])
        nets.append((0.5 * cap * voltage * voltage * activity[0], net, cap, activity[0]))
    nets.sort(reverse=True)
    return nets


def through_buffers(level, net, forward):
    # Follow buffers, hold and port buffers to what a net really joins
    found = []
    waiting = [net]
    seen = set()
    while waiting:
        net = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        items = level.loads.get(net, []) if forward else [level.driver.get(net)]
        for item in items:
            if item is None:
                continue
            if item[0] == "cell" and BUFFERS.match(item[1].cell) and level.kind.get(item[1].name) not in ("spare gates",):
                pin = "Y" if forward else "A"
                if (item[1].name, pin) in level.pin_net:
                    waiting.append(level.pin_net[(item[1].name, pin)])
                    continue
            found.append(item)
    return found


def describe_net(level, net, groups):
    driver = level.driver.get(net)
    source = "?" if driver is None else f"port {driver[1]}" if driver[0] == "port" else f"{driver[1].name}/{driver[2]}"
    origin = through_buffers(level, net, False)
    ends = through_buffers(level, net, True)

    def name(item):
        if item[0] == "port":
            return f"port {item[1]}"
        kind = level.kind.get(item[1].name)
        if kind == "flop":
            return f"register {group_of(item[1].name)}"
        return f"{item[1].name}/{item[2]}"

    memory = [item for item in origin + ends if item[0] == "cell" and level.kind.get(item[1].name) == "memory"]
    start = origin[0] if origin else None
    start_kind = None if start is None else "port" if start[0] == "port" else level.kind.get(start[1].name)
    start_group = group_of(start[1].name) if start_kind == "flop" else None
    wide = (start_kind in ("port", "partition") and "[" in (start[1] if start_kind == "port" else start[2])
            or start_group and groups.get(start_group, {}).get("flops", 0) > 1
            or any(item[0] == "port" and "[" in item[1] for item in ends))
    if memory:
        kind = "memory pin"
    elif wide:
        kind = "data bus"
    elif start_kind in ("port", "partition", "flop"):
        kind = "control"
    else:
        kind = "logic"
    sinks = sorted({name(item) for item in ends})
    what = "from logic" if start_kind == "logic" or start is None else f"from {name(start)}"
    what += f" to {sinks[0]}" + (f" (+{len(sinks) - 1})" if len(sinks) > 1 else "") if sinks else ""
    what += f", {len(ends)} loads"
    return source, kind, what

def net_table(out, level, nets, groups, count=20):
    out.write(f"{'net':<36} {'uW':>7} {'fF':>7} {'Mtog/s':>7} {'kind':<11} {'driver':<44} what\n")
    for watts, net, cap, rate in nets[:count]:
        source, kind, what = describe_net(level, net, groups)
        out.write(f"{net:<36} {watts * 1e6:>7.2f} {cap * 1e15:>7.2f} {rate / 1e6:>7.1f} {kind:<11} {source:<44} {what}\n")


# Table 4: upsized and SLVT cells against their setup slack
def run_slack(level, timing, search, sta, work):
    sta_tcl = need(os.path.join(timing, "timing/func/SS/sta.tcl"))
    sdc = need(os.path.join(timing, "timing/func/SS/effective.sdc"))
    spef = need(os.path.join(level.run, "parasitics/SS.spef"))
    netlist = os.path.join(level.run, "layout/final.v")
    timed = os.path.join(timing, "layout/final.v")
    if os.path.realpath(timed) != os.path.realpath(netlist) and open(need(timed)).read() != open(netlist).read():
        fail(f"{timing} timed another netlist than {level.run}")
    libraries = []
    for path in tcl_list(sta_tcl, "::so::libs"):
        if not os.path.exists(path):
            found = [os.path.join(directory, name, os.path.basename(path)) for directory in search
                     for name in os.listdir(directory) if os.path.exists(os.path.join(directory, name, os.path.basename(path)))]
            if not found:
                fail(f"the slow view {path} is gone and no --lib-search folder holds {os.path.basename(path)}")
            path = found[0]
        libraries.append(path)
    out = os.path.join(work, f"{level.name}_slack.tsv")
    environment = dict(os.environ, POWER_LIBS=" ".join(libraries), POWER_NETLIST=netlist, POWER_TOP=level.top,
                       POWER_SPEF=spef, POWER_SDC=sdc, POWER_OUT=out)
    say(f"{level.name}: timing the final netlist at the slow corner")
    log = os.path.join(work, f"{level.name}_slack.log")
    with open(log, "w") as file:
        status = subprocess.call(sta.split() + [os.path.join(HERE, "power_slack.tcl")], env=environment, stdout=file,
                                 stderr=subprocess.STDOUT)
    text = open(log).read()
    if status != 0 or "power_slack: done" not in text:
        fail(f"the timing run failed, see {log}")
    worst = re.search(r"power_slack: worst setup slack ([-\d.]+)", text)
    slacks = {}
    with open(out) as file:
        for line in file:
            name, value = line.rstrip("\n").split("\t")
            slacks[name] = None if value == "inf" else float(value)
    say(f"{level.name}: worst setup slack {worst.group(1) if worst else '?'} ns over {len(slacks)} cells "
        f"(sign-off: {level.figures.get('setup_slack_func_SS_ns')})")
    return slacks


def read_synthesis(path):
    cells = {}
    if path and os.path.exists(path):
        for cell, name in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\(", open(path).read(), flags=re.M):
            cells[name.lstrip("\\")] = cell
    return cells


def repair_cells(level, slacks, synthesis, library):
    smallest = {}
    for cell in library.cells:
        base, drive, _ = drive_of(cell)
        if base is not None:
            smallest[base] = min(smallest.get(base, drive), drive)
    period = level.figures["period_ns"]
    margin = 0.1 * period
    rows = defaultdict(lambda: [0, 0.0, 0, 0.0, 0, 0])
    for name, kind in level.kind.items():
        if kind in ("memory", "partition", "clock buffers", "clock gates", "spare gates", "spare flops"):
            continue
        cell = level.power[name][0]
        base, drive, vt = drive_of(cell)
        if base is None:
            continue
        before = synthesis.get(name)
        old_base, old_drive, old_vt = drive_of(before) if before else (None, None, None)
        upsized = drive > max(1.0, smallest[base]) and (old_drive is None or drive > old_drive)
        slvt = vt == "SL" and (old_vt is None or old_vt != "SL")
        if not (upsized or slvt):
            continue
        label = "upsized and SLVT" if upsized and slvt else "upsized" if upsized else "SLVT"
        watts = level.power[name][4]
        slack = slacks.get(name) if slacks is not None else None
        row = rows[label]
        row[2] += 1
        row[3] += watts
        if name not in (slacks or {}) or slack is None:
            row[5] += 1
        elif slack > margin:
            row[0] += 1
            row[1] += watts
        if before is None:
            row[4] += 1
    return rows, margin


def repair_table(out, rows, margin, standard_w, scale=1.0):
    out.write(f"{'kind':<18} {'slack>' + format(margin * 1000, '.0f') + 'ps':>11} {'mW':>8} {'% std':>6} "
              f"{'all':>6} {'mW':>8} {'new':>6} {'untimed':>7}\n")
    total = [0, 0.0, 0, 0.0, 0, 0]
    for label in ("upsized", "SLVT", "upsized and SLVT"):
        row = rows.get(label, [0, 0.0, 0, 0.0, 0, 0])
        total = [a + b for a, b in zip(total, row)]
        out.write(f"{label:<18} {int(row[0] * scale):>11} {row[1] * scale * 1e3:>8.4f} {percent(row[1] * scale, standard_w):>6.2f} "
                  f"{int(row[2] * scale):>6} {row[3] * scale * 1e3:>8.4f} {int(row[4] * scale):>6} {int(row[5] * scale):>7}\n")
    out.write(f"{'all':<18} {int(total[0] * scale):>11} {total[1] * scale * 1e3:>8.4f} {percent(total[1] * scale, standard_w):>6.2f} "
              f"{int(total[2] * scale):>6} {total[3] * scale * 1e3:>8.4f} {int(total[4] * scale):>6} {int(total[5] * scale):>7}\n")
    return total


def load_library(run):
    library = Library()
    for path in tcl_list(need(os.path.join(run, "power/power.tcl")), "::so::libs"):
        library.read(need(path))
    return library


def analyse(run, args, work):
    library = load_library(run)
    level = Level(run, library)
    level.classify()
    say(f"{level.name}: {len(level.kind)} instances with power, {len(level.clock_cells)} clock cells, "
        f"{len(level.clock_nets)} clock nets")
    synthesis = read_synthesis(os.path.join(args.layout, level.top, "1_synth.v")) if args.layout else {}
    timing = args.timing.replace("NAME", level.name) if args.timing else run
    slacks = run_slack(level, timing, args.lib_search, args.sta, work) if args.sta else None
    say(f"{level.name}: reading the typical parasitics")
    caps = read_spef_caps(need(os.path.join(run, "parasitics/TT.spef")))
    port_loads = read_port_loads(os.path.join(run, "power/ports.sdc"))
    level.groups = register_groups(level)
    level.nets = net_switching(level, caps, port_loads)
    level.repair, level.margin = repair_cells(level, slacks, synthesis, library)
    level.synthesis_found = bool(synthesis)
    level.timed = slacks is not None
    return level


def check_switching(level):
    # OpenSTA's switching power of a one-output cell is that of its output net
    compared = []
    estimate = {net: watts for watts, net, _, _ in level.nets}
    for name, kind in level.kind.items():
        instance = level.instances[name]
        outputs = level.library.outputs(instance.cell)
        if kind != "logic" or len(outputs) != 1:
            continue
        net = level.pin_net.get((name, next(iter(outputs))))
        if net in estimate and level.power[name][2] > 0:
            compared.append(estimate[net] / level.power[name][2])
    compared.sort()
    return compared[len(compared) // 2] if compared else None


def write_level(level, path):
    with open(path, "w") as out:
        figures = level.figures
        out.write(f"{level.name}: power over the traffic window of {level.run}\n")
        out.write(f"workload_ns {figures.get('workload_ns')}, period_ns {figures['period_ns']}\n\n")
        out.write("Power by class\n")
        memory_lines(out, level)
        rows = class_rows(level)
        standard = class_table(out, level, rows)
        clock, covered, quiet, flops = clock_pin_share(level)
        out.write("Flop internal power stands for the registers' clock pins, because it is almost all clock-driven:\n")
        out.write(f"{quiet} of {flops} flops toggle no pin but the clock. Their energy per clock toggle, master by\n")
        out.write(f"master, times every flop's clock pin rate gives {clock * 1e3:.4f} mW of the {covered * 1e3:.4f} mW of\n")
        out.write(f"flop internal power ({percent(clock, covered):.1f}%).\n")
        out.write("Class rows hold internal plus switching power, and leakage has its own row. The clock port's own\n")
        out.write("net has no driving cell, so the sign-off figures leave it out, and so does this table.\n\n")

        out.write("Register groups (ungated and seldom loading first)\n")
        out.write("load % is the busiest bit's QN toggles per clock cycle, so it is a lower bound on the share of\n")
        out.write("cycles in which the group loads a new value. clk on % is the flops' clock pin toggles per root cycle.\n")
        group_table(out, level.groups)
        out.write("\n")

        ratio = check_switching(level)
        out.write("Nets by switching power (activity x typical wire and pin capacitance, clock nets left out)\n")
        if ratio is not None:
            out.write(f"against instances.tsv, the estimate reads {ratio:.3f} of a one-output cell's switching power (median)\n")
        net_table(out, level, level.nets, level.groups)
        clock_w = sum(level.power[name][2] for name in level.clock_cells if name in level.power)
        out.write(f"clock nets left out: {len(level.clock_nets)}, switching {clock_w * 1e3:.4f} mW of their drivers\n\n")

        out.write(f"Upsized and SLVT cells at the slow corner (period {figures['period_ns']} ns, 10% = {level.margin * 1000:.1f} ps)\n")
        if not level.synthesis_found:
            out.write("no synthesis netlist was given, so every upsized or SLVT cell counts\n")
        if not level.timed:
            out.write("NOT TIMED: every cell counts as untimed\n")
        repair_table(out, level.repair, level.margin, standard)
        out.write("A cell counts where its drive is above x1 (or the footprint's smallest) or it is SLVT, and\n")
        out.write("synthesis gave it a smaller drive or another threshold, or it is new since synthesis (new).\n")
        out.write("Clock tree cells, spares and memories are left out. untimed: no constrained path through it.\n")
    return standard


def write_combined(top, blocks, path):
    copies = {"mre_walker": 1, "mre_slice": 4}
    levels = [(top, 1)] + [(level, copies[level.top]) for level in blocks]
    with open(path, "a") as out:
        out.write(f"\nTop with its partitions: top cells + walker cells + 4 x slice cells\n")
        out.write("Each partition counts with its own run's workload, as the top's power_mw does.\n")
        header = f"{'class':<40}" + "".join(f" {level.name + ' x' + str(count):>18}" for level, count in levels) + f" {'mW':>9} {'%':>6}\n"
        out.write(header)
        tables = []
        for level, count in levels:
            rows = class_rows(level)
            merged = defaultdict(float)
            for label, row in rows.items():
                merged["logic (every unit)" if label.startswith("logic: ") else label] += row[1] + row[2]
            merged["leakage"] = sum(row[3] for row in rows.values())
            tables.append((merged, count))
        labels = [label for label in CLASS_ORDER + ("logic (every unit)",) + TAIL_ORDER + ("leakage",)
                  if any(label in table for table, _ in tables)]
        labels += sorted({label for table, _ in tables for label in table} - set(labels))
        whole = sum(sum(table.values()) * count for table, count in tables)
        for label in labels:
            values = [table.get(label, 0.0) * count for table, count in tables]
            out.write(f"{label:<40}" + "".join(f" {value * 1e3:>18.4f}" for value in values) +
                      f" {sum(values) * 1e3:>9.4f} {percent(sum(values), whole):>6.2f}\n")
        out.write(f"{'standard cells':<40}" + "".join(f" {sum(table.values()) * count * 1e3:>18.4f}" for table, count in tables) +
                  f" {whole * 1e3:>9.4f} {100.0:>6.2f}\n")
        memories = sum((level.figures["macro_power_mw"]) * count for level, count in levels[1:])
        out.write(f"memories as counted in the partitions: {memories:.4f} mW; top power_mw {top.figures['power_mw']:.4f}\n")

        out.write("\nUpsized and SLVT cells with more than 10% of the period of setup slack, per level\n")
        out.write(f"{'level':<22} {'copies':>6} {'cells':>7} {'mW':>8}\n")
        cells = watts = 0
        for level, count in levels:
            row = [0, 0.0]
            for label, values in level.repair.items():
                row[0] += values[0]
                row[1] += values[1]
            cells += row[0] * count
            watts += row[1] * count
            out.write(f"{level.name:<22} {count:>6} {row[0] * count:>7} {row[1] * count * 1e3:>8.4f}\n")
        out.write(f"{'top with partitions':<22} {'':>6} {cells:>7} {watts * 1e3:>8.4f} "
                  f"({percent(watts, whole):.2f}% of the standard cells)\n")


def main():
    parser = argparse.ArgumentParser(description="Break a sign-off run's power down by class, register group, net and repair.")
    parser.add_argument("--run", required=True, help="a sign-off run folder, such as build/signoff/mre_top")
    parser.add_argument("--block-run", action="append", default=[],
                        help="a partition's run for a top; by default the top's siblings of the same grade")
    parser.add_argument("--layout", help="the build folder of the layout, for each level's synthesis netlist")
    parser.add_argument("--timing", help="run folder with timing/func/SS of the same netlist; NAME stands for the run's name")
    parser.add_argument("--lib-search", action="append", default=[], help="folders whose LEVEL/ subfolders hold slow views")
    parser.add_argument("--sta", help="timer command for the slack of every cell; without it nothing is timed")
    parser.add_argument("--out", required=True, help="folder for the tables")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    work = os.path.join(args.out, "work")
    os.makedirs(work, exist_ok=True)
    run = os.path.normpath(args.run)
    level = analyse(run, args, work)
    path = os.path.join(args.out, f"{level.name}.txt")
    write_level(level, path)
    say(f"{level.name}: wrote {path}")

    # A top also gets the sum with its partitions
    if level.top == "mre_top":
        suffix = level.name[len("mre_top"):]
        block_runs = args.block_run or [os.path.join(os.path.dirname(run), block + suffix) for block in BLOCKS]
        blocks = []
        for block_run in block_runs:
            block = analyse(os.path.normpath(block_run), args, work)
            write_level(block, os.path.join(args.out, f"{block.name}.txt"))
            say(f"{block.name}: wrote {os.path.join(args.out, block.name + '.txt')}")
            blocks.append(block)
        if sorted(block.top for block in blocks) != sorted(BLOCKS):
            fail(f"the partition runs are {', '.join(block.top for block in blocks)}, not one walker and one slice")
        write_combined(level, blocks, path)
        say(f"{level.name}: added the top with its partitions to {path}")
    say("done")


if __name__ == "__main__":
    main()
