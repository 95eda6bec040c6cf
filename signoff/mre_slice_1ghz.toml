# Kasungu-MRE port slice partition, 1.0 GHz speed grade
include = "signoff/mre_slice_1ghz.limits.toml"
design = "designs/mre_slice_1ghz.json"

[files]
synth = "build/mre_slice/1_synth.v"
def = "build/mre_slice/6_final.def"
gds = "build/mre_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mre_slice_func.sdc"]
vars = { core_grade = "1ghz" }

[[mode]]
name = "shift"
sdc = ["constraints/mre_slice_shift.sdc"]
vars = { core_grade = "1ghz" }

# The kit's models of the memories are replaced by the project's own.
[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.sv"]

# The walker's node banks are not in the slice, but the top bench that tests
# the slice where it stands simulates the walker's RTL with them.
[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Port budgets, as derived in Timing constraints, Partition ports. The
# partition keeps the 294 ps of the 850 MHz grade inside, 29.4% of the
# 1.0 ns period, and the top's wire and register the rest. The reset keeps
# its 588 ps.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_pct = [0, 41.2]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 70.6]
output_pct = [0, 70.6]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Power is judged over the workload's traffic, as printed by the top bench,
# not over its register set-up and drain.
[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
