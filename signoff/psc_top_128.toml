include = ["signoff/psc_top_128.limits.toml", "signoff/psc_top_base.toml", "signoff/psc_top_128_bumps.toml"]
design = "designs/psc_top_128.json"

# the derivative's top, laid out anew with the derivative's partition, both under build/d128
# (-D tree=... for another build tree); the partition's whole run, which the levels check reads,
# is under build/signoff (-D runs=...)
[vars]
stage = "final"
view = "views_final"
tree = "build/d128"
runs = "build/signoff"

[files]
synth = "$tree/psc_top/synth.v"
def = "$tree/psc_top/$stage.def"
gds = "$tree/psc_top/final.gds"

[power]
# each partition at the workload power of the derivative partition's whole run on the same layout,
# since its timing view carries no power; make signoff-128-top fails while this is more than
# 0.005 mW off that run
macro_mw.psc_port = 28.005

[[mode]]
name = "func"
sdc = ["flow/psc_top.sdc"]
vars = { CORE_PERIOD = "1250" }

[[mode]]
name = "shift"
sdc = ["flow/psc_top.sdc"]

[[macro]]
name = "psc_port"
lef = "$tree/psc_port/$view/psc_port.lef"
gds = "$tree/psc_port/final.gds"
lib = { slow = "$tree/psc_port/$view/psc_port_slow.lib", fast = "$tree/psc_port/$view/psc_port_fast.lib", typical = "$tree/psc_port/$view/psc_port_typical.lib" }
report = "$runs/psc_port_128/report.json"
