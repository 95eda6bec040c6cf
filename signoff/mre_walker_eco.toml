# Kasungu-MRE walker partition with the hairpin ECO
include = ["signoff/mre_walker.limits.toml"]
design = "designs/mre_walker_eco.json"

[files]
synth = "build/mre_walker_eco/1_synth.v"
def = "build/mre_walker_eco/6_final.def"
gds = "build/mre_walker_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mre_walker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_walker_shift.sdc"]

# The kit's models of the memories are replaced by the project's own.
[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.sv"]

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

# The walker's own bench has no workload run, so its sustained walk gives
# the activity. The bench prints no window, so power is judged over the walk
# alone, from the fixed cycle counts of the sustain run: after reset and the
# eight lists of 200 nodes, the node banks read in each of the 8,000 cycles
# from rising edge 14,470 to rising edge 22,469 (counted from the first edge
# at half a period). The window runs from edge 14,469 to edge 22,469, so it
# holds exactly those 8,000 cycles, at 1.176 ns a cycle. make walk-window
# measures these edges and compares them with this table.
[power]
workload = "test=sustain"
from_ns = 17016.132
to_ns = 26424.132

# What the ECO keeps of the base layout
# The rule is made of the base walker's spare cells, so every cell, fill and
# tap keeps its master and place, and only metal and vias change.
[frozen]
start = "build/mre_walker_eco/base/6_final.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline", "placement", "base_layers"]
reason = "a metal-only change: the rule's gates and flops are spares of the base layout, rewired from their tie cells, and the new flops are spares that the clock tree already reaches"

# Size of the ECO, as the specification's ECO provisions bound it
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 200

# No cell is added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
