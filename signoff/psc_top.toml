include = ["signoff/psc_top.limits.toml", "signoff/psc_top_base.toml", "signoff/psc_top_bumps.toml"]
design = "designs/psc_top.json"

# the layout judged, the routed one or an earlier stage's while the flow is built up, and the
# partition's views: those of its routed layout, or of its placement for an early run; both levels
# from the committed flow's build tree or another one (-D tree=...)
[vars]
stage = "final"
view = "views_final"
tree = "build"

[files]
synth = "$tree/psc_top/synth.v"
def = "$tree/psc_top/$stage.def"
gds = "$tree/psc_top/final.gds"

[power]
# each partition at the workload power of the partition's whole run on the same layout, since its
# timing view carries no power; make signoff-top fails while this is more than 0.005 mW off that run
macro_mw.psc_port = 26.900

[[mode]]
name = "func"
sdc = ["flow/psc_top.sdc"]
vars = { CORE_PERIOD = "1298.7" }

[[mode]]
name = "shift"
sdc = ["flow/psc_top.sdc"]

[[macro]]
name = "psc_port"
lef = "$tree/psc_port/$view/psc_port.lef"
gds = "$tree/psc_port/final.gds"
lib = { slow = "$tree/psc_port/$view/psc_port_slow.lib", fast = "$tree/psc_port/$view/psc_port_fast.lib", typical = "$tree/psc_port/$view/psc_port_typical.lib" }
