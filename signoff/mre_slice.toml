# Kasungu-MRE port slice partition
include = "signoff/mre_slice.limits.toml"
design = "designs/mre_slice.json"

[files]
synth = "build/mre_slice/1_synth.v"
def = "build/mre_slice/6_final.def"
gds = "build/mre_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mre_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_slice_shift.sdc"]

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

# Port budgets, as derived in Timing constraints, Partition ports. The top
# registers every partition port, so the partition keeps a quarter of the
# period and the top's wire and register the rest. The reset fans out to
# every register of the partition and keeps half.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 75]
output_pct = [0, 75]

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
