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

# ECO ON THE RELEASED LAYOUT
[frozen]
start = "build/flow/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["FILLER_*"]
reason = "fillers are taken out where the new cells and their buffers go, and the gaps are filled again"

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
