#!/usr/bin/env python3
"""Write designs/*.json, the sign-off tool's design files, from the source tree."""
import glob
import json
import pathlib

ROOT = pathlib.Path(__file__).resolve().parent.parent

WALKER_RUNS = [
    "+test=sustain",
    "+test=back_to_back",
    "+test=random +seed=1",
    "+test=random +seed=2",
    "+test=random +seed=3",
    "+test=head_rows",
    "+test=errors",
    "+test=fence",
    "+test=reset +seed=1",
    "+test=reset +seed=2",
    "+test=tables",
    "+test=hairpin",
]
TOP_RUNS = [
    "+test=workload",
    "+test=ahb",
    "+test=tables",
    "+test=flow",
    "+test=errors",
    "+test=fence",
    "+test=stall",
    "+test=order",
    "+test=core_reset",
    "+test=fabric_reset",
    "+test=random +seed=1",
    "+test=random +seed=2",
]


# ECO revision: the patched copy of the RTL that the ECO build makes
ECO_RTL_COPY = "build/eco"


def sources(pattern):
    files = sorted(glob.glob(pattern, root_dir=ROOT))
    packages = [name for name in files if name.endswith("_pkg.sv")]
    return packages + [name for name in files if name not in packages]


def rtl(*units):
    files = sources("rtl/common/*.sv")
    for unit in units:
        files += sources(f"rtl/{unit}/*.sv")
    return files


def design(top, files, clocks, reset, bench, model, macros, more_resets=None):
    entry = {
        "top": top,
        "files": files,
        "inc": [],
        "clocks": clocks,
        "reset": reset,
        "bench": bench,
        "spec": "doc/specification.rst",
        "model": model,
        "macros": macros,
        "platform": "asap7",
        "flow": {"config": f"flow/{top}/setup.tcl", "sdc": [f"constraints/{top}_func.sdc"]},
        "goal": {"figure": None, "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }
    if more_resets:
        entry["more_resets"] = more_resets
    return entry


def hairpin_revision(entry):
    """The same design on the patched RTL, each run keeping its name with the hairpin rule on."""
    revision = dict(entry, files=[f"{ECO_RTL_COPY}/{name}" for name in entry["files"]])
    runs = {",".join(word[1:] for word in run.split()): f"{run} +hairpin" for run in entry["bench"]["plusargs"]}
    revision["bench"] = dict(entry["bench"], plusargs=runs)
    return revision


# Core clock period of each speed grade, in ns
GRADES = {"": 1.176, "_1ghz": 1.0}


def build(core_period):
    core = {"port": "clk_core", "period_ns": core_period, "target_ns": core_period}
    fabric = {"port": "clk_fabric", "period_ns": 2.5, "target_ns": 2.5}
    partition_reset = {"port": "rst_n", "active": "low", "sync": True}
    top_model = "model/top/mre_top_model_pkg.sv"
    top_bench_files = sources("model/top/*.sv") + sources("tb/top/*.sv")

    # walker, with its own cycle-accurate bench
    walker_bench = {
        "top": "mre_walker_tb",
        "files": sources("model/walker/*.sv") + sources("tb/walker/*.sv"),
        "inc": [], "data": [], "seconds": 40, "timescale": "1ns/1ps", "plusargs": WALKER_RUNS,
    }
    walker = design("mre_walker", rtl("walker"), [core], partition_reset, walker_bench,
                    "model/walker/mre_walker_model.sv", ["fakeram_256x128", "fakeram_256x64"])

    # slice, tested where it stands by the top bench
    slice_files = rtl("slice")
    rest = [name for name in rtl("walker", "top") if name not in slice_files]
    slice_bench = {
        "top": "mre_top_tb", "files": rest + top_bench_files, "inc": [], "data": [],
        "seconds": 40, "timescale": "1ns/1ps", "plusargs": TOP_RUNS, "instance": "dut.u_slice0",
    }
    slice_design = design("mre_slice", slice_files, [core], partition_reset, slice_bench,
                          top_model, ["fakeram_256x128", "fakeregfile_64x64", "fakeram_256x64"])

    # top, with the partitions as hardened blocks
    top_bench = {
        "top": "mre_top_tb", "files": top_bench_files, "inc": [], "data": [],
        "seconds": 40, "timescale": "1ns/1ps", "plusargs": TOP_RUNS,
    }
    top = design("mre_top", rtl("walker", "slice", "top"), [core, fabric],
                 {"port": "rst_core_n", "active": "low", "sync": False}, top_bench, top_model,
                 ["fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64", "mre_walker", "mre_slice"],
                 more_resets=[{"port": "rst_fabric_n", "active": "low", "sync": False}])

    # walker and top of the hairpin ECO
    walker_eco = hairpin_revision(walker)
    top_eco = hairpin_revision(top)

    return {"mre_walker": walker, "mre_slice": slice_design, "mre_top": top,
            "mre_walker_eco": walker_eco, "mre_top_eco": top_eco}


def main():
    for suffix, core_period in GRADES.items():
        for name, entry in build(core_period).items():
            path = ROOT / "designs" / f"{name}{suffix}.json"
            path.write_text(json.dumps(entry, indent=2) + "\n")
            print(f"wrote {path.relative_to(ROOT)}")


if __name__ == "__main__":
    main()
