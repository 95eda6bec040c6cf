#!/usr/bin/env python3
# Figures of two sign-off runs side by side

import argparse
import json
import sys

FIGURES = (
    ("placed cells", "placed_cells", 1, "{:,.0f}"),
    ("standard-cell area (um2)", "cell_area_um2", 1, "{:,.1f}"),
    ("utilization (%)", "utilisation_pct", 1, "{:.1f}"),
    ("setup func SS / TT / FF (ps)", ("setup_slack_func_SS_ns", "setup_slack_func_TT_ns", "setup_slack_func_FF_ns"), 1000, "{:+.1f}"),
    ("hold func SS / TT / FF (ps)", ("hold_slack_func_SS_ns", "hold_slack_func_TT_ns", "hold_slack_func_FF_ns"), 1000, "{:+.1f}"),
    ("setup shift SS / TT / FF (ps)", ("setup_slack_shift_SS_ns", "setup_slack_shift_TT_ns", "setup_slack_shift_FF_ns"), 1000, "{:+.1f}"),
    ("hold shift SS / TT / FF (ps)", ("hold_slack_shift_SS_ns", "hold_slack_shift_TT_ns", "hold_slack_shift_FF_ns"), 1000, "{:+.1f}"),
    ("leakage power (mW)", "leakage_power_mw", 1, "{:.3f}"),
    ("total power on the workload (mW)", "power_mw", 1, "{:.2f}"),
    ("wire length (um)", "wire_length_um", 1, "{:,.0f}"),
    ("router violations", "router_violations", 1, "{:.0f}"),
    ("DRC beyond stock rules", "drc_violations", 1, "{:.0f}"),
    ("static IR drop (%)", "ir_drop_pct", 1, "{:.2f}"),
)


def read_figures(path):
    try:
        with open(path) as file:
            return json.load(file)["figures"]
    except (OSError, KeyError, ValueError) as error:
        print(f"compare_runs: cannot read {path}: {error}", file=sys.stderr)
        sys.exit(1)


def cell(figures, keys, scale, style):
    keys = keys if isinstance(keys, tuple) else (keys,)
    values = []
    for key in keys:
        if key not in figures:
            return "not in the report"
        values.append(style.format(figures[key] * scale))
    return " / ".join(values)


def main():
    parser = argparse.ArgumentParser(description="Print figures of two sign-off reports as a reStructuredText table.")
    parser.add_argument("before", help="report.json of the earlier run")
    parser.add_argument("after", help="report.json of the later run")
    parser.add_argument("--titles", nargs=2, default=("Before", "After"))
    args = parser.parse_args()
    before = read_figures(args.before)
    after = read_figures(args.after)

    rows = [("Figure", *args.titles)]
    for label, keys, scale, style in FIGURES:
        rows.append((label, cell(before, keys, scale, style), cell(after, keys, scale, style)))
    widths = [max(len(row[index]) for row in rows) for index in range(3)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(rows[0], widths)).rstrip())
    print(rule)
    for row in rows[1:]:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
