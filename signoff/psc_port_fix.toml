include = ["signoff/psc_port.limits.toml", "signoff/psc_port_base.toml", "signoff/psc_port_fix.removed.toml"]
design = "designs/psc_port_fix.json"

# the fix revision: the final revision's routed partition under build/eco/psc_port with the new
# cones of the three functional ECO rounds, under build/fix/psc_port (-D tree=... for another build tree)
[vars]
stage = "final"
tree = "build"

# the ECO is proved against the synthesized netlist of the RTL with every patch
[files]
synth = "$tree/fix/psc_port/synth.v"
def = "$tree/fix/psc_port/$stage.def"
gds = "$tree/fix/psc_port/final.gds"

# against the frozen revision's routed partition, which the final revision left unchanged; the
# rounds change the next-state logic of some registers, so logic and netlist are not kept, and the
# frozen cells that fed only their old logic are removed, each named in the included list; every
# other cell stays where it was, and the clock tree, pins, outline and macros stay
[frozen]
start = "$tree/psc_port/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the three rounds of functional ECO, the timer's arming order, the ingress operation queue's room, and the ingress counts, held-cell admission and egress link reads (Specification, Functional ECO), change logic and add cells in free sites; no cell of the frozen layout moves, and the removed ones are listed"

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
