# ECO 1 made on the routed revision B in metal alone: the release 1.1 function from spare cells,
# with every cell, its place and the fill kept.
include = ["signoff/conon_fex.limits.toml", "signoff/conon_fex.common.toml"]
name = "conon_fex-spare-eco1"
design = "eco/design.json"

[vars]
netlist = "build/eco1/synth/conon_fex.v"
layout = "build/spare-eco1/results"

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

# ECO ON REVISION B
[frozen]
start = "build/spare/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_packer_0_sdfrtp_1_0", "spare_packer_0_sdfrtp_1_1", "spare_packer_0_sdfrtp_1_2", "spare_packer_0_sdfrtp_1_3"]
reason = "the four spare flops that hold the slot flags join the packer branch's leaf net; the tree's cells and its other sinks stay"

# No cell may be added, removed, moved or resized. The bound on rerouted nets comes from the
# estimate written before the first sign-off run of this configuration (the ECO's run record).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300
