include = ["signoff/psc_port.limits.toml", "signoff/psc_port_base.toml"]
design = "designs/psc_port.json"

# the layout judged: the routed one, or an earlier stage's while the flow is built up, from the
# committed flow's build tree or another one (-D tree=...)
[vars]
stage = "final"
tree = "build/psc_port"

[files]
synth = "$tree/synth.v"
def = "$tree/$stage.def"
gds = "$tree/final.gds"

[[mode]]
name = "func"
sdc = ["flow/psc_port.sdc"]
vars = { CORE_PERIOD = "1298.7" }

[[mode]]
name = "shift"
sdc = ["flow/psc_port.sdc"]
