# psc_port: one PON port's partition, placed four times in psc_top

kind = "block"
kit = "asap7"

# ceiling: twice the planned 22,000 cells
cells = 44000

# 3% per rail, shared with the top level
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.2987
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[power]
macro_mw = { fakeram_256x64 = 1.2, fakeram7_256x32 = 0.6, fakeram7_128x64 = 0.6 }

# outline at RTL freeze: 193.104 x 97.200 um, from the measured cell area at 56% utilization
[[goal]]
figure = "die_area_um2"
max = 18770
