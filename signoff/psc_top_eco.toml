include = ["signoff/psc_top.limits.toml", "signoff/psc_top_base.toml", "signoff/psc_top_bumps.toml"]
design = "designs/psc_top_eco.json"

# the revision at the final core period: the frozen routed layouts under build/psc_top and
# build/psc_port, and the timing ECO's layouts of both levels under build/eco (-D tree=... for another
# build tree)
[vars]
stage = "final"
view = "views_final"
tree = "build"

# the ECO is proved against the frozen routed netlist
[files]
synth = "$tree/psc_top/final.v"
def = "$tree/eco/psc_top/$stage.def"
gds = "$tree/eco/psc_top/final.gds"

[frozen]
start = "$tree/psc_top/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "after sign-off at the frozen period only threshold swaps, sizes and buffers may change (Specification, Timing ECO), and the clock tree, pins, outline, partitions and SRAMs stay; no cell moves"

[power]
# each partition at the workload power of the partition's whole run at the final period, since its
# timing view carries no power; make signoff-eco-top fails while this is more than 0.005 mW off that run
macro_mw.psc_port = 27.622

[[mode]]
name = "func"
sdc = ["flow/psc_top.sdc"]
vars = { CORE_PERIOD = "1250" }

[[mode]]
name = "shift"
sdc = ["flow/psc_top.sdc"]

# the partition after its own ECO, judged by its own run at the final period
[[macro]]
name = "psc_port"
lef = "$tree/eco/psc_port/$view/psc_port.lef"
gds = "$tree/eco/psc_port/final.gds"
lib = { slow = "$tree/eco/psc_port/$view/psc_port_slow.lib", fast = "$tree/eco/psc_port/$view/psc_port_fast.lib", typical = "$tree/eco/psc_port/$view/psc_port_typical.lib" }
report = "$tree/signoff/psc_port_eco/report.json"

# cells added or moved by the ECO, at most 4% of the level's instances
[[goal]]
figure = "eco_change_pct"
value = "100 * (cells_added + cells_moved) / placed_cells"
max = 4

# the final core period, held here as well as by the mode's CORE_PERIOD
[[goal]]
figure = "period_ns"
max = 1.25
