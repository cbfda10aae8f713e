# psc_top_128: ingress demux, APB registers, statistics and the four psc_port partitions of the 128-ONU derivative

kind = "block"
kit = "asap7"

# ceiling: twice the planned 12,000 cells of the top's own logic
cells = 24000

# 3% per rail, shared with the partitions
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.25

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["tm_*"]
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = ["ploam_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["dba*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["fr*", "bwm*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0, 5.0]
output_ns = [0, 5.0]

[[timing.port]]
name = ["scan_*"]
input_pct = [0, 50]
output_pct = [0, 50]

# functional ports while shifting
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[power]
macro_mw = { fakeram_256x64 = 1.2, fakeram7_256x32 = 0.6 }

[[goal]]
figure = "bench_min_ingress_rate"
min = 1.0

[[goal]]
figure = "bench_min_grant_rate"
min = 1.0

[[goal]]
figure = "bench_min_egress_rate"
min = 1.0

[[goal]]
figure = "bench_max_grant_latency"
max = 6

[[goal]]
figure = "bench_max_wake_latency"
max = 9

