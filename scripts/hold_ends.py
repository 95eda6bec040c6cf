#!/usr/bin/env python3
# Ends under the hold margin, by register group

import argparse
import re
import sys

ROW = re.compile(r"^(\S+)\s+\(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)")


def group_of(pin):
    # A register's name without its bit index and the pin, as lane_data or
    # u_desc_slice.skid_data
    name = pin.rsplit("/", 1)[0]
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\\?\[\d+\\?\]", "", name)


def main():
    parser = argparse.ArgumentParser(description="Group the ends of a hold end report by register.")
    parser.add_argument("reports", nargs="+", help="report_checks -format end files, one for each corner")
    args = parser.parse_args()
    for path in args.reports:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            print(f"hold_ends: FAILED: {error}")
            sys.exit(1)
        groups = {}
        rows = 0
        for line in lines:
            match = ROW.match(line.strip())
            if match:
                rows += 1
                pin, required, actual, slack, verdict = match.groups()
                count = groups.setdefault(group_of(pin), [0, 0, 1e9])
                count[0] += 1
                count[1] += verdict == "VIOLATED"
                count[2] = min(count[2], float(slack))
            elif line.strip() and not re.match(r"^(min_delay|Endpoint|-+|Delay|\s*Required)", line.strip()) \
                    and "Required" not in line and "Endpoint" not in line:
                print(f"hold_ends: FAILED: unparsed line in {path}: {line.strip()}")
                sys.exit(1)
        print(f"hold_ends: {path}: {rows} ends under the margin, {sum(c[1] for c in groups.values())} missing hold")
        for name, (under, missing, worst) in sorted(groups.items(), key=lambda item: -item[1][0]):
            print(f"hold_ends:   {name:<40} {under:>5} under, {missing:>5} missing, worst {worst:7.1f} ps")


if __name__ == "__main__":
    main()
