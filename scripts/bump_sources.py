#!/usr/bin/env python3
"""Bump feed points of the top's supply grid, written as the sign-off power table.

The top is fed from flip-chip bumps on M9. The bumps stand on a checkerboard
of 50 um pitch, VDD where the row and column add up to an even number. A bump
pad is 16 um across and joins every M9 strap of its own rail that lies wholly
under it, so each bump feeds each of those straps at points 2 um apart along
the pad.
"""
import argparse
import re
import sys

PITCH_UM = 50.0
PAD_UM = 16.0
POINT_STEP_UM = 2.0
POINTS_PER_STRAP = 8


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)
    straps = {"VDD": [], "VSS": []}
    for block in re.split(r"^\s*- ", special, flags=re.M)[1:]:
        net = block.split()[0]
        if net not in straps:
            continue
        for width, x0, y0, x1, y1 in re.findall(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", block):
            if x0 != x1:
                sys.exit(f"bump_sources: M9 strap of {net} is not vertical")
            straps[net].append((int(x0) / units, int(width) / units, int(y0) / units, int(y1) / units))
    return die, straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, straps = read_def(args.def_file)
    for net, found in straps.items():
        print(f"bump_sources: {len(found)} M9 straps of {net}")
        if not found:
            sys.exit(f"bump_sources: FAIL no M9 strap of {net}")

    # lay the checkerboard over the die, centred
    width = die[2] - die[0]
    height = die[3] - die[1]
    columns = int((width - PAD_UM) // PITCH_UM) + 1
    rows = int((height - PAD_UM) // PITCH_UM) + 1
    x_first = die[0] + (width - PITCH_UM * (columns - 1)) / 2
    y_first = die[1] + (height - PITCH_UM * (rows - 1)) / 2

    points = {"VDD": [], "VSS": []}
    bumps = {"VDD": 0, "VSS": 0}
    for row in range(rows):
        for column in range(columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            x_bump = x_first + column * PITCH_UM
            y_bump = y_first + row * PITCH_UM
            # the straps of the rail that lie wholly under the pad
            under = [strap for strap in straps[net] if abs(strap[0] - x_bump) + strap[1] / 2 <= PAD_UM / 2]
            if not under:
                sys.exit(f"bump_sources: FAIL no {net} strap under the bump at ({x_bump:.1f}, {y_bump:.1f})")
            bumps[net] += 1
            # points along the pad, centred on the bump
            for x_strap, _, y_low, y_high in sorted(under):
                for step in range(POINTS_PER_STRAP):
                    y = y_bump + (step - (POINTS_PER_STRAP - 1) / 2) * POINT_STEP_UM
                    y = min(max(y, y_low), y_high)
                    if (x_strap, y) not in points[net]:
                        points[net].append((x_strap, y))

    with open(args.out, "w") as out:
        out.write("# Top-level power: workload and bump feed points\n")
        out.write("# Written by scripts/bump_sources.py from the top's routed DEF; do not edit.\n")
        out.write(f"# {rows} x {columns} bumps at {PITCH_UM:g} um, {PAD_UM:g} um pads, {POINTS_PER_STRAP} points {POINT_STEP_UM:g} um apart\n")
        out.write("# on each strap of the rail under a pad.\n\n")
        out.write("[power]\n")
        out.write('workload = "test=workload"\n')
        out.write('from_ns = "traffic_start_ns"\n')
        out.write('to_ns = "traffic_end_ns"\n')
        for net in ("VDD", "VSS"):
            entries = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[net])
            out.write(f"sources.{net} = [{entries}]\n")
    for net in ("VDD", "VSS"):
        print(f"bump_sources: {bumps[net]} {net} bumps, {len(points[net])} feed points")
    print(f"bump_sources: wrote {args.out}")


if __name__ == "__main__":
    main()
