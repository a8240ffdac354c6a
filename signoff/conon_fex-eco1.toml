include = ["signoff/conon_fex.limits.toml", "signoff/conon_fex.common.toml"]
name = "conon_fex-eco1"
design = "eco/design.json"

[vars]
netlist = "build/eco1/synth/conon_fex.v"
layout = "build/eco1/results"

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

# ECO ON THE RELEASED LAYOUT
[frozen]
start = "build/flow/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_packer.slot_open*", "u_packer.slot_written*"]
reason = "the ECO's four new flops join the packer branch's leaf nets; the tree's cells and the other sinks stay"

# Bounds from the estimate written before the first ECO run (the ECO's run record).
[[goal]]
figure = "cells_added"
max = 210

[[goal]]
figure = "cells_removed"
max = 150

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300
