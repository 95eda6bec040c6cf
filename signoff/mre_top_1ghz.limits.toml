# Kasungu-MRE top level, 1.0 GHz speed grade, as the specification sets it
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_fabric"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "rel_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "lane_*"
modes = ["func"]
output_pct = [0, 65]

[[timing.port]]
name = "port_ready*"
modes = ["func"]
input_pct = [0, 65]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_copies_per_1000_cycles"
min = 8000

# Die area of the two-to-one outline, slices in a row on the south edge, channels of 12 um at most
[[goal]]
figure = "die_area_um2"
max = 150000
