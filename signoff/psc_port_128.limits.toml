# psc_port_128: the 128-ONU derivative of one PON port's partition, placed four times in psc_top_128

kind = "block"
kit = "asap7"

# ceiling: twice the planned 22,000 cells, which were planned at 128 ONUs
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
period_ns = 1.25
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[power]
macro_mw = { fakeram_256x64 = 1.2, fakeram7_256x32 = 0.6, fakeram7_128x64 = 0.6 }

