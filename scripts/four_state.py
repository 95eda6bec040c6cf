#!/usr/bin/env python3
# File list of the four-state reset bench

import argparse
import glob
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift  # noqa: E402

PROJECT = scan_shift.PROJECT
BENCH = os.path.join(PROJECT, "tests/cases/reset/mre_reset_tb.sv")


def say(text):
    print(f"four_state: {text}", flush=True)


def packages_first(paths):
    paths = sorted(paths)
    return [path for path in paths if path.endswith("_pkg.sv")] + [path for path in paths if not path.endswith("_pkg.sv")]


def rtl_sources():
    sources = []
    for folder in ("rtl/common", "rtl/walker", "rtl/slice", "rtl/top"):
        sources += packages_first(glob.glob(os.path.join(PROJECT, folder, "*.sv")))
    return sources


def main():
    parser = argparse.ArgumentParser(description="Write the file list of the four-state reset bench.")
    parser.add_argument("--view", required=True, choices=("rtl", "netlist"))
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Collect the design
    models = sorted(glob.glob(os.path.join(PROJECT, "model/macros/*.sv")))
    models.append(os.path.join(PROJECT, "model/cells/ICGx1_ASAP7_75t_L.sv"))
    package = os.path.join(PROJECT, "rtl/common/mre_pkg.sv")
    if args.view == "rtl":
        sources = rtl_sources()
        say(f"top RTL from {len(sources)} files")
    else:
        netlists = {}
        for level in ("mre_top",) + scan_shift.PARTITIONS:
            path = os.path.join(args.build, level, "6_final.v")
            if not os.path.exists(path):
                raise SystemExit(f"four_state: no netlist {path}")
            netlists[level] = path
        say(f"top netlist from {' '.join(netlists.values())}")
        modules = scan_shift.read_netlists(netlists)
        cells = {instance.cell for module in modules.values() for instance in module.instances} - set(modules)
        say(f"{len(cells)} cell types, building their models from Liberty")
        cell_models, extra = scan_shift.write_cell_models(args.out, scan_shift.liberty_files(), cells)
        sources = [package, cell_models, extra] + list(netlists.values())

    # Write the list
    with open(os.path.join(args.out, "files.f"), "w") as file:
        file.write("\n".join(os.path.abspath(path) for path in models + sources + [BENCH]) + "\n")
    say(f"file list in {os.path.join(args.out, 'files.f')}")


if __name__ == "__main__":
    main()
