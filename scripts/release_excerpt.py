#!/usr/bin/env python3
# Excerpt of a make signoff run, for the release records under runs/reports/

import argparse
import glob
import json
import os
import re
import sys

CONFIGS = ("mre_walker", "mre_walker_1ghz", "mre_slice", "mre_slice_1ghz", "mre_walker_eco",
           "mre_walker_eco_1ghz", "mre_top", "mre_top_1ghz", "mre_top_eco", "mre_top_eco_1ghz")
TOPS = ("mre_top", "mre_top_1ghz", "mre_top_eco", "mre_top_eco_1ghz")
STATUS = re.compile(r"^(PASS|FAIL|OPEN|N/A|ERROR) ")
ITEM = re.compile(r"^\s+(fail|open)\b")
VERDICT = re.compile(r"^SIGNOFF ")


def fail(text):
    print(f"release_excerpt: {text}", file=sys.stderr)
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"no {path}")
    with open(path) as file:
        return file.read().splitlines()


def lines_matching(path, pattern):
    return [line for line in read(path) if re.search(pattern, line)]


def main():
    parser = argparse.ArgumentParser(description="Print the excerpt of a make signoff run.")
    parser.add_argument("--build", default="build", help="the build folder of the run")
    parser.add_argument("--title", required=True, help="first line of the excerpt")
    args = parser.parse_args()
    runs = os.path.join(args.build, "signoff-all")
    out = [args.title, "Excerpts of build/signoff-all/signoff-LEVEL.log (status lines, failed items and verdicts)", ""]

    for config in CONFIGS:
        out.append(f"== {config}")
        found = False
        for line in read(os.path.join(runs, f"signoff-{config}.log")):
            if STATUS.match(line) or ITEM.match(line):
                out.append(line.rstrip()[:220])
            elif VERDICT.match(line):
                out.append(line.rstrip())
                found = True
        if not found:
            fail(f"signoff-{config}.log has no verdict")
        out.append("")

    out.append("== own checks (.result files)")
    results = sorted(glob.glob(os.path.join(runs, "*.result")))
    if not results:
        fail(f"no .result files in {runs}")
    for path in results:
        name = os.path.basename(path)[:-len(".result")]
        if not name.startswith("signoff-"):
            out.extend(read(path))
    out.append("")

    sections = (
        ("make flat-timing and make eco-flat-timing, both grades (WNS lines)",
         ("flat-timing-850mhz", "flat-timing-1ghz", "eco-flat-timing-850mhz", "eco-flat-timing-1ghz"),
         r"^flat_timing: (mode|setup WNS|hold WNS|FAIL)"),
        ("node loop (scripts/loop_slack.tcl)",
         ("loop-walker-850mhz", "loop-walker-1ghz", "eco-loop-slack-850mhz", "eco-loop-slack-1ghz"),
         r"^loop_slack: node loop slack"),
        ("make ir-partitions and make eco-ir-partitions, both grades",
         ("ir-partitions-850mhz", "ir-partitions-1ghz", "eco-ir-partitions-850mhz", "eco-ir-partitions-1ghz"),
         r"^ir_partitions: "),
        ("hold buffers of the top (scripts/hold_buffers.py)", ("hold-buffers",), r"^(hold_buffers:|class|scan hop|functional|partition|port|all|u_)"),
        ("layout figures (scripts/layout_figures.tcl)",
         ("figures-mre_walker", "figures-mre_slice", "figures-mre_top", "eco-figures-mre_walker"), r"^layout_figures: "),
        ("scan shift", ("scan-shift", "eco-scan-shift"), r"^scan_shift: "),
    )
    for title, checks, pattern in sections:
        out.append(f"== {title}")
        for check in checks:
            out.append(f"-- {check}")
            matched = lines_matching(os.path.join(runs, f"{check}.log"), pattern)
            if not matched:
                fail(f"{check}.log has no line that the excerpt reads")
            out.extend(line.rstrip() for line in matched)
        out.append("")

    out.append("== partition runs that each top took (levels check items, from build/signoff/TOP/report.json)")
    for top in TOPS:
        path = os.path.join(args.build, "signoff", top, "report.json")
        if not os.path.isfile(path):
            fail(f"no {path}")
        with open(path) as file:
            report = json.load(file)
        levels = report.get("checks", {}).get("levels")
        if not levels or not levels.get("items"):
            fail(f"{path} has no levels items")
        for item in levels["items"]:
            out.append(f"{top:<17} {item['name']:<11} {item['status']:<5} {item['text']}")
    # The build folder may be a link: its resolved path is written build/
    real = os.path.realpath(args.build) + "/"
    print("\n".join(line.replace(real, "build/") for line in out))


if __name__ == "__main__":
    main()
