#!/usr/bin/env python3
"""Bump feed points of the top's supply grid, written as the sign-off power table.

The top is fed from flip-chip bumps on M9. The bumps stand on a checkerboard
of 50 um pitch, VDD where the row and column add up to an even number, and
each bump is moved in x onto the nearest M9 strap of its own rail. A bump pad
is 16 um across, so each bump feeds its strap at three points 7 um apart.
"""
import argparse
import re
import sys

PITCH_UM = 50.0
PAD_UM = 16.0
POINT_STEP_UM = 7.0
SNAP_LIMIT_UM = 12.0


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
        for x0, y0, x1, y1 in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", block):
            if x0 != x1:
                sys.exit(f"bump_sources: M9 strap of {net} is not vertical")
            straps[net].append((int(x0) / units, int(y0) / units, int(y1) / units))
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
            x_strap, y_low, y_high = min(straps[net], key=lambda strap: abs(strap[0] - x_bump))
            if abs(x_strap - x_bump) > SNAP_LIMIT_UM:
                sys.exit(f"bump_sources: FAIL no {net} strap within {SNAP_LIMIT_UM} um of the bump at {x_bump:.1f}")
            bumps[net] += 1
            for step in (-1, 0, 1):
                y = min(max(y_bump + step * POINT_STEP_UM, y_low), y_high)
                points[net].append((x_strap, y))

    with open(args.out, "w") as out:
        out.write("# Top-level power: workload and bump feed points\n")
        out.write("# Written by scripts/bump_sources.py from the top's routed DEF; do not edit.\n")
        out.write(f"# {rows} x {columns} bumps at {PITCH_UM:g} um, {PAD_UM:g} um pads, three points each.\n\n")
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
