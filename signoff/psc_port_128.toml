include = ["signoff/psc_port_128.limits.toml", "signoff/psc_port_base.toml"]
design = "designs/psc_port_128.json"

# the derivative's partition, laid out anew from the copy of its sources under build/d128/src
# (-D tree=... for another build tree)
[vars]
stage = "final"
tree = "build/d128/psc_port"

[files]
synth = "$tree/synth.v"
def = "$tree/$stage.def"
gds = "$tree/final.gds"

[[mode]]
name = "func"
sdc = ["flow/psc_port.sdc"]
vars = { CORE_PERIOD = "1250" }

[[mode]]
name = "shift"
sdc = ["flow/psc_port.sdc"]
