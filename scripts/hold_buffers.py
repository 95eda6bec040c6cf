#!/usr/bin/env python3
# Hold buffers by class

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import parse_netlist, port_bits  # noqa: E402

HOLD_NAME = re.compile(r"^hold\d+$")
SPARE_NAME = re.compile(r"(^|/)spare_")
ROW_HEIGHT_UM = 0.27
NO_FUNCTION = re.compile(r"^(DECAP|FILLER|TAPCELL)\w*_ASAP7_75t_\w+$")
CLASSES = ("scan hop", "functional", "partition", "port")


def say(text):
    print(f"hold_buffers: {text}", flush=True)


def read_lefs(lef_files):
    widths = {}
    outputs = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    outputs[macro] = set()
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    widths[macro] = float(words[1])
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[macro].add(re.sub(r"\\?\[\d+\\?\]$", "", pin))
    return widths, outputs


# Index drivers and loads of every net
# Output pins are those the Liberty-free rule below names, which holds for the
# kit's cells: Y, QN, GCLK and a partition's output ports.
def index_nets(module, outputs_of):
    drivers = {}
    loads = {}
    for name in module.ports:
        for bit in port_bits(module, name):
            if module.direction[name] == "input":
                drivers[bit] = ("port", name)
            else:
                loads.setdefault(bit, []).append(("port", name))
    for instance in module.instances:
        outputs = outputs_of(instance.cell)
        for pin, nets in instance.pins.items():
            for net in nets:
                if pin in outputs:
                    drivers[net] = ("cell", instance, pin)
                else:
                    loads.setdefault(net, []).append(("cell", instance, pin))
    for left, right in module.assigns:
        drivers[left] = ("assign", right)
        loads.setdefault(right, []).append(("assign", left))
    return drivers, loads


def classify(module, drivers, loads, holds, blocks):
    # Follow hold buffers down to the pins they serve
    def sinks(net, seen):
        found = []
        for load in loads.get(net, []):
            if load[0] == "assign":
                found += sinks(load[1], seen)
            elif load[0] == "cell" and load[1].name in holds:
                if load[1].name not in seen:
                    seen.add(load[1].name)
                    found += sinks(load[1].pins["Y"][0], seen)
            else:
                found.append(load)
        return found

    # Follow hold buffers up to the pin that drives them
    def source(net):
        for _ in range(10_000):
            driver = drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] == "cell" and driver[1].name in holds:
                net = driver[1].pins["A"][0]
                continue
            return driver
        return None

    classes = {}
    pins = {}
    for name, instance in holds.items():
        ends = sinks(instance.pins["Y"][0], {name})
        start = source(instance.pins["A"][0])
        if start is not None and start[0] == "port" or any(end[0] == "port" for end in ends):
            classes[name] = "port"
        elif start is not None and start[1].cell in blocks or any(end[1].cell in blocks for end in ends):
            classes[name] = "partition"
            # Name the partition pin that the buffer serves
            if start is not None and start[1].cell in blocks:
                pins[name] = f"{start[1].name}/{start[2]} (out)"
            else:
                end = next(end for end in ends if end[0] == "cell" and end[1].cell in blocks)
                pins[name] = f"{end[1].name}/{end[2]} (in)"
        elif ends and all(end[0] == "cell" and end[2] == "SI" for end in ends):
            classes[name] = "scan hop"
        else:
            classes[name] = "functional"
    return classes, pins


def read_power(path):
    power = {}
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            power[row["instance"]] = float(row["total_w"])
    return power


def main():
    parser = argparse.ArgumentParser(description="Count a routed level's hold buffers by the path they serve.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and partition LEFs")
    parser.add_argument("--block", action="append", default=[], help="a partition's cell name")
    parser.add_argument("--power", help="the sign-off run's power/instances.tsv of this layout")
    parser.add_argument("--by-pin", action="store_true", help="also list the partition class by partition pin")
    parser.add_argument("--max-partition", type=int, help="fail above this many hold buffers on partition paths")
    parser.add_argument("--max-share", type=float, help="fail above this share, in percent, of hold buffers in the cell area")
    args = parser.parse_args()

    # Read the netlist and the cell sizes
    for path in [args.netlist] + args.lef + ([args.power] if args.power else []):
        if not os.path.isfile(path):
            say(f"FAILED: missing input {path}")
            sys.exit(1)
    say(f"reading {args.netlist}")
    modules = parse_netlist(args.netlist)
    if args.top not in modules:
        say(f"FAILED: {args.netlist} has no module {args.top}")
        sys.exit(1)
    module = modules[args.top]
    widths, lef_outputs = read_lefs(args.lef)
    missing = [block for block in args.block if block not in lef_outputs]
    if missing:
        say(f"FAILED: no LEF for the partition {missing[0]}")
        sys.exit(1)

    def outputs_of(cell):
        if cell not in lef_outputs:
            say(f"FAILED: no LEF for the cell {cell}")
            sys.exit(1)
        return lef_outputs[cell]

    # Classify the hold buffers
    holds = {instance.name: instance for instance in module.instances if HOLD_NAME.match(instance.name)}
    unknown = sorted({instance.cell for instance in holds.values() if instance.cell not in widths})
    if unknown:
        say(f"FAILED: no LEF size for {', '.join(unknown)}")
        sys.exit(1)
    drivers, loads = index_nets(module, outputs_of)
    classes, pins = classify(module, drivers, loads, holds, set(args.block))

    # Sum count, area and power per class
    # Spare cells stay out of the totals, so that the share is of the logic.
    placed = [instance for instance in module.instances
              if not NO_FUNCTION.match(instance.cell) and instance.cell not in args.block]
    cells = [instance for instance in placed if not SPARE_NAME.search(instance.name)]
    spares = [instance for instance in placed if SPARE_NAME.search(instance.name)]
    total_area = sum(widths[instance.cell] * ROW_HEIGHT_UM for instance in cells)
    spare_area = sum(widths[instance.cell] * ROW_HEIGHT_UM for instance in spares)
    power = read_power(args.power) if args.power else None
    if power is not None:
        missing = [name for name in holds if name not in power]
        if missing:
            say(f"FAILED: {len(missing)} hold buffers have no power in {args.power}, such as {missing[0]}")
            sys.exit(1)
        total_power = sum(watts for name, watts in power.items() if not SPARE_NAME.search(name))
        spare_power = sum(watts for name, watts in power.items() if SPARE_NAME.search(name))
    say(f"{len(cells)} standard cells other than fill, taps and spares, {total_area:.1f} um2, {len(holds)} hold buffers")
    spare_line = f"{len(spares)} spare cells, {spare_area:.1f} um2"
    if power is not None:
        spare_line += f", {spare_power * 1e6:.1f} uW"
    say(f"{spare_line}, left out of the shares")
    print(f"{'class':<12} {'count':>6} {'area um2':>9} {'area %':>7} {'power uW':>9} {'power %':>8}")
    for name in CLASSES + ("all",):
        members = [hold for hold, kind in classes.items() if name in ("all", kind)]
        area = sum(widths[holds[hold].cell] * ROW_HEIGHT_UM for hold in members)
        line = f"{name:<12} {len(members):>6} {area:>9.1f} {100 * area / total_area:>7.2f}"
        if power is not None:
            watts = sum(power[hold] for hold in members)
            line += f" {watts * 1e6:>9.1f} {100 * watts / total_power:>8.2f}"
        print(line)

    # Partition class by partition pin, (out) for a pin that the partition
    # drives and (in) for one that it reads
    if args.by_pin:
        counts = {}
        for hold, pin in pins.items():
            counts[pin] = counts.get(pin, 0) + 1
        print(f"{'partition pin':<32} {'count':>6}")
        for pin, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
            print(f"{pin:<32} {count:>6}")

    # Budgets
    failures = 0
    partition_count = sum(1 for kind in classes.values() if kind == "partition")
    share = 100 * sum(widths[holds[hold].cell] * ROW_HEIGHT_UM for hold in holds) / total_area
    if args.max_partition is not None:
        verdict = "over" if partition_count > args.max_partition else "within"
        failures += partition_count > args.max_partition
        say(f"{partition_count} hold buffers on partition paths, {verdict} the budget of {args.max_partition}")
    if args.max_share is not None:
        verdict = "over" if share > args.max_share else "within"
        failures += share > args.max_share
        say(f"hold buffers take {share:.2f}% of the cell area, {verdict} the budget of {args.max_share:.2f}%")
    if failures:
        say("FAILED")
        sys.exit(1)
    if args.max_partition is not None or args.max_share is not None:
        say("passed")


if __name__ == "__main__":
    main()
