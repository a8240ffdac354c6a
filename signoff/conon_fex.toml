include = ["signoff/conon_fex.limits.toml", "signoff/conon_fex.common.toml"]
design = "design.json"

[vars]
netlist = "build/flow/synth/conon_fex.v"
layout = "build/flow/results"

[files]
synth = "$netlist"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
