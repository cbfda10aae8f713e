include = ["signoff/psc_top.limits.toml", "signoff/psc_top_base.toml", "signoff/psc_top_bumps.toml"]
design = "designs/psc_top_fix.json"

# the fix revision's top: the final revision's routed top, copied under build/fix/psc_top, with its
# GDS merged again and its views written again with the fixed partition under build/fix/psc_port
# (-D tree=... for another build tree)
[vars]
stage = "final"
view = "views_final"
tree = "build"

# the top is proved against the synthesized netlist of the patched RTL
[files]
synth = "$tree/fix/psc_top/synth.v"
def = "$tree/fix/psc_top/$stage.def"
gds = "$tree/fix/psc_top/final.gds"

# against the frozen revision's routed top; the functional ECO changes only the partition, so the
# top keeps every kind, with the timing ECO's resized cells as its only change
[frozen]
start = "$tree/psc_top/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "after sign-off at the frozen period only threshold swaps, sizes and buffers may change at the top (Specification, Timing ECO), and the clock tree, pins, outline, partitions and SRAMs stay; no cell moves"

[power]
# each partition at the workload power of the fixed partition's whole run, since its timing view
# carries no power; make signoff-fix-top fails while this is more than 0.005 mW off that run
macro_mw.psc_port = 27.632

[[mode]]
name = "func"
sdc = ["flow/psc_top.sdc"]
vars = { CORE_PERIOD = "1250" }

[[mode]]
name = "shift"
sdc = ["flow/psc_top.sdc"]

# the fixed partition, judged by its own run at the final period
[[macro]]
name = "psc_port"
lef = "$tree/fix/psc_port/$view/psc_port.lef"
gds = "$tree/fix/psc_port/final.gds"
lib = { slow = "$tree/fix/psc_port/$view/psc_port_slow.lib", fast = "$tree/fix/psc_port/$view/psc_port_fast.lib", typical = "$tree/fix/psc_port/$view/psc_port_typical.lib" }
report = "$tree/signoff/psc_port_fix/report.json"

# cells added or moved since the frozen top, at most 4% of the level's instances
[[goal]]
figure = "eco_change_pct"
value = "100 * (cells_added + cells_moved) / placed_cells"
max = 4

# the final core period, held here as well as by the mode's CORE_PERIOD
[[goal]]
figure = "period_ns"
max = 1.25
