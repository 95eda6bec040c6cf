# Kasungu-MRE walker partition, 1.0 GHz speed grade, as the specification sets it
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# The memories' power of the 850 MHz grade, scaled with the clock
macro_mw.fakeram_256x128 = 1.765
macro_mw.fakeram_256x64 = 1.18

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[goal]]
figure = "bench_walk_nodes_per_1000_cycles"
min = 1000

# Die area at 50% starting utilization
[[goal]]
figure = "die_area_um2"
max = 26400
