# Revision B of the base layers: release 1.0's RTL, constraints and limits, with the spare-cell
# clusters placed before global placement.
include = ["signoff/conon_fex.limits.toml", "signoff/conon_fex.common.toml"]
name = "conon_fex-spare"
design = "design.json"

[vars]
netlist = "build/spare/synth/conon_fex.v"
layout = "build/spare/results"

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
