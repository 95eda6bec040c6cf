# Kasungu-MRE port slice partition, 1.0 GHz speed grade, as the specification sets it
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
# The memories' power of the 850 MHz grade, scaled with the clock
macro_mw.fakeram_256x128 = 1.765
macro_mw.fakeregfile_64x64 = 0.471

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

# Die area at 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 16100
