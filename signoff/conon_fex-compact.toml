include = ["signoff/conon_fex.limits.toml", "signoff/conon_fex-compact.limits.toml", "signoff/conon_fex.common.toml"]
name = "conon_fex-compact"
design = "flow/compact/design.json"

[vars]
netlist = "build/compact/synth/conon_fex.v"
layout = "build/compact/results"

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
