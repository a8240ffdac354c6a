# Revision C of the base layers: the release 1.1 function with local clock gates, in revision B's
# floorplan with its spares. Its own limits file holds the power goal.
include = ["signoff/conon_fex.limits.toml", "signoff/conon_fex-lp.limits.toml", "signoff/conon_fex.common.toml"]
name = "conon_fex-lp"
design = "flow/lp/design.json"

[vars]
netlist = "build/lp/synth/conon_fex.v"
layout = "build/lp/results"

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
