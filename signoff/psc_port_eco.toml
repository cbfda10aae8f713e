include = ["signoff/psc_port.limits.toml", "signoff/psc_port_base.toml"]
design = "designs/psc_port_eco.json"

# the revision at the final core period: the frozen routed layout under build/psc_port, and the
# timing ECO's layout under build/eco/psc_port (-D tree=... for another build tree)
[vars]
stage = "final"
tree = "build"

# the ECO is proved against the frozen routed netlist
[files]
synth = "$tree/psc_port/final.v"
def = "$tree/eco/psc_port/$stage.def"
gds = "$tree/eco/psc_port/final.gds"

[frozen]
start = "$tree/psc_port/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "after sign-off at the frozen period only threshold swaps, sizes and buffers may change (Specification, Timing ECO), and the clock tree, pins, outline and macros stay; no cell moves"

[[mode]]
name = "func"
sdc = ["flow/psc_port.sdc"]
vars = { CORE_PERIOD = "1250" }

[[mode]]
name = "shift"
sdc = ["flow/psc_port.sdc"]

# cells added or moved by the ECO, at most 4% of the level's instances
[[goal]]
figure = "eco_change_pct"
value = "100 * (cells_added + cells_moved) / placed_cells"
max = 4

# the final core period, held here as well as by the mode's CORE_PERIOD
[[goal]]
figure = "period_ns"
max = 1.25
