#!/usr/bin/env python3
"""Sort the failing endpoints of scripts/grade_paths.tcl into path classes."""
import argparse
import csv
import re
import sys

CLASSES = [
    ("hairpin", "hairpin rule's ends"),
    ("node_loop", "node loop"),
    ("memory_read", "memory read to register"),
    ("release_count", "release count path"),
    ("lane_queues", "lane queues"),
    ("edit_lanes", "edit lanes"),
    ("ports", "pin slices and partition ports"),
    ("top_ports", "top's port paths"),
    ("register_bus", "register bus"),
    ("bridge", "bridge"),
    ("other", "other logic"),
]
NAMES = dict(CLASSES)
PARTITIONS = ("mre_walker", "mre_slice")


def instance(pin):
    """The register or cell name of a pin, without the pin."""
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def unit(pin):
    match = re.match(r"([A-Za-z_0-9]+)", pin)
    return match.group(1) if match else pin


def classify(level, row, hairpin_ends):
    start, end = row["start"], row["end"]
    start_cell, end_cell = row["start_cell"], row["end_cell"]
    if instance(end) in hairpin_ends and end.endswith("/D"):
        return "hairpin"
    if start_cell == "fakeram_256x64" and end_cell == "fakeram_256x64" and level == "mre_walker":
        return "node_loop"
    if start_cell.startswith("fakeram") or start_cell.startswith("fakeregfile"):
        return "memory_read"
    names = start + " " + end
    if level == "mre_top":
        if start_cell == "port" or end_cell == "port":
            return "top_ports"
        if "u_ahb_slave" in names or "u_cfg_master" in names:
            return "bridge"
        if start_cell in PARTITIONS or end_cell in PARTITIONS:
            return "ports"
        return "other"
    if start_cell == "port" or end_cell == "port":
        return "ports"
    if unit(start) == "u_release" and unit(end) == "u_release":
        return "release_count"
    if "u_queue" in names:
        return "lane_queues"
    if "u_expander" in names:
        return "edit_lanes"
    if "u_intake" in names or "u_slice." in names:
        return "ports"
    if unit(start) in ("u_regs", "u_registers") or unit(end) in ("u_regs", "u_registers"):
        return "register_bus"
    return "other"


def read_ends(path):
    """Registers whose D pin ends a path of a timing report."""
    ends = set()
    register = None
    with open(path) as report:
        for line in report:
            match = re.match(r"Endpoint:\s+(\S+)", line)
            if match:
                register = match.group(1)
                continue
            match = re.search(r"\s(\S+)/D \(", line)
            if register and match and match.group(1) == register:
                ends.add(register)
                register = None
    if not ends:
        sys.exit(f"path_classes: no path to a D pin in {path}")
    return ends


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="mre_walker, mre_slice or mre_top")
    parser.add_argument("--paths", required=True, help="table written by scripts/grade_paths.tcl")
    parser.add_argument("--hairpin-ends", help="the ECO stage's report of its ends (6_final_eco_setup.rpt)")
    parser.add_argument("--title", default="", help="name of the run in the output")
    args = parser.parse_args()

    hairpin_ends = read_ends(args.hairpin_ends) if args.hairpin_ends else set()
    with open(args.paths) as table:
        reader = csv.DictReader(table, delimiter="\t")
        rows = list(reader)
    needed = {"start", "end", "start_cell", "end_cell", "slack_ps", "cell_ps", "wire_ps", "skew_ps", "derate_ps"}
    if not needed <= set(reader.fieldnames or []):
        sys.exit(f"path_classes: {args.paths} lacks columns {sorted(needed - set(reader.fieldnames or []))}")

    # A slack printed as -0.0 lies under zero by less than the last digit.
    classes = {}
    for row in rows:
        row["under"] = row["slack_ps"].startswith("-")
        for key in ("slack_ps", "cell_ps", "wire_ps", "skew_ps", "derate_ps"):
            row[key] = float(row[key])
        classes.setdefault(classify(args.level, row, hairpin_ends), []).append(row)

    under = [row for row in rows if row["under"]]
    worst = min((row["slack_ps"] for row in under), default=None)
    print(f"path_classes: {args.title or args.paths}: {len(under)} endpoints under zero"
          + (f", worst {worst:.1f} ps" if under else ""))
    for key, name in CLASSES:
        members = classes.get(key)
        if not members:
            continue
        path = min(members, key=lambda row: row["slack_ps"])
        data = path["cell_ps"] + path["wire_ps"]
        print(f"path_classes:   {name:32s} {len(members):5d} ends, worst {path['slack_ps']:7.1f} ps: "
              f"cell {path['cell_ps']:.1f} ({100 * path['cell_ps'] / data:.0f}%), "
              f"wire {path['wire_ps']:.1f} ({100 * path['wire_ps'] / data:.0f}%), "
              f"skew {path['skew_ps']:+.1f}, derate {path['derate_ps']:.1f}; "
              f"{path['start']} -> {path['end']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
