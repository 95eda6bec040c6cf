# Kasungu-MRE top level with the hairpin ECO in the walker, 1.0 GHz speed grade
# The top keeps its base layout and netlist. Only the walker's views and
# layout are the ECO's.
include = ["signoff/mre_top_1ghz.limits.toml", "signoff/mre_top_power.toml"]
design = "designs/mre_top_eco_1ghz.json"

# Corner views of the partitions. Before the typical and fast views exist,
# an early run can take the slow view at every corner with
# -D typical_view=slow -D fast_view=slow -D single_view=1, and the SDC then
# derates the partitions as views of one corner.
[vars]
slow_view = "slow"
typical_view = "typical"
fast_view = "fast"
single_view = "0"

[files]
synth = "build/mre_top/1_synth.v"
def = "build/mre_top/6_final.def"
gds = "build/mre_top_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mre_top_func.sdc"]
vars = { single_partition_view = "$single_view", core_grade = "1ghz" }

[[mode]]
name = "shift"
sdc = ["constraints/mre_top_shift.sdc"]
vars = { single_partition_view = "$single_view", core_grade = "1ghz" }

# Hardened partitions, with views written from their own routed layouts
# Each names its sign-off run of the same grade, because both grades judge
# the same GDS and a run found by GDS would be whichever ran last.
[[macro]]
name = "mre_walker"
lef = "build/mre_walker_eco/mre_walker.lef"
gds = "build/mre_walker_eco/6_final.gds"
lib = { slow = "build/mre_walker_eco/mre_walker_$slow_view.lib", typical = "build/mre_walker_eco/mre_walker_$typical_view.lib", fast = "build/mre_walker_eco/mre_walker_$fast_view.lib" }
report = "build/signoff/mre_walker_eco_1ghz/report.json"

[[macro]]
name = "mre_slice"
lef = "build/mre_slice/mre_slice.lef"
gds = "build/mre_slice/6_final.gds"
lib = { slow = "build/mre_slice/mre_slice_$slow_view.lib", typical = "build/mre_slice/mre_slice_$typical_view.lib", fast = "build/mre_slice/mre_slice_$fast_view.lib" }
report = "build/signoff/mre_slice_1ghz/report.json"

# Memories inside the partitions, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.sv"]

# AHB-Lite transfer type bit 0 tells NONSEQ from SEQ and IDLE from BUSY.
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats SEQ as NONSEQ and BUSY as IDLE, so only ahb_htrans[1] decides whether a transfer is taken"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after global placement, and the partitions' chains inside their layouts"

# Register bridge between clk_fabric and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.bridge_req*", "u_cfg_master.bridge_ack*", "u_cfg_master.bridge_busy*"]
reason = "request, acknowledge and busy of the bridge each pass a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.bridge_addr*", "u_ahb_slave.bridge_write*", "u_ahb_slave.bridge_wdata*", "u_ahb_slave.bridge_live*", "u_cfg_master.bridge_rdata*"]
reason = "address and data are held while the request is high and read data while the acknowledge is high, and each side takes them only behind its synchronized handshake"

# The bridge's sample of the fabric reset pin
[[crossing]]
scheme = "other"
from = ["rst_fabric_n"]
to = ["u_ahb_slave.bridge_live*"]
modes = ["func"]
reason = "one flop of the held request samples the fabric reset pin at the edge that takes the write data, and the core half performs the access only if the sample read the pin high, so that a write is never made with data that a master reset by the pin drives from the fall; the sample is held with the request and settles for the request's two synchronizer stages before the core half copies it, and the synchronizer clears the slave at the third clk_fabric edge whatever the sample read"

# Reset pins
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and passes a two-stage synchronizer in every domain that it reaches"


# What the ECO keeps of the base top
# The final layout is the base top's own DEF, which sign-off will not compare
# with itself, so the start is the base top's final netlist.
[frozen]
start = "build/mre_top/6_final.v"
keep = ["ports", "netlist", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
