#!/usr/bin/env python3
"""Walk window of the walker's sustain run against the power windows."""

import argparse
import re
import subprocess
import sys
import tomllib
from pathlib import Path


def config_window(path):
    power = tomllib.loads(Path(path).read_text())["power"]
    return float(power["from_ns"]), float(power["to_ns"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command on the file list and the probe")
    parser.add_argument("--files", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--config", nargs="+", required=True, help="CONFIG=PERIOD_NS pairs")
    parser.add_argument("--hairpin", action="store_true")
    args = parser.parse_args()

    # list the sources
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "files.f").write_text("\n".join(args.files) + "\n")

    failed = 0
    for pair in args.config:
        config, period = pair.split("=")
        period = float(period)

        # run the sustain test at this period
        print(f"walk_window: {config} at {period:.3f} ns", flush=True)
        plusargs = ["+test=sustain", f"+period_ns={period:.3f}"] + (["+hairpin"] if args.hairpin else [])
        command = args.sim.split() + plusargs
        log = out / (Path(config).stem + ".log")
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log.write_text(result.stdout)
        found = re.search(r"walk_window: first_read_edge (\d+) last_read_edge (\d+) reads (\d+)", result.stdout)
        if result.returncode != 0 or "BENCH PASS" not in result.stdout or not found:
            print(f"walk_window: {config}: the run failed or printed no window (see {log})")
            failed += 1
            continue

        # reads must fill every cycle between the first and the last
        first, last, reads = (int(value) for value in found.groups())
        if reads != last - first + 1:
            print(f"walk_window: {config}: {reads} reads in {last - first + 1} cycles, so the walk has gaps")
            failed += 1

        # the window runs from the edge before the first read to the last read
        start = round((first - 1 + 0.5) * period, 3)
        end = round((last + 0.5) * period, 3)
        from_ns, to_ns = config_window(config)
        print(f"walk_window: {config}: reads on edges {first} to {last} ({reads}), window {start} to {end} ns, "
              f"configured {from_ns} to {to_ns} ns")
        if abs(from_ns - start) > 0.001 or abs(to_ns - end) > 0.001:
            print(f"walk_window: {config}: the configured window is not the walk")
            failed += 1

    print("walk_window: passed" if failed == 0 else f"walk_window: FAILED ({failed})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
