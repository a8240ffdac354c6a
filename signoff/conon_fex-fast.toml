# The 100 MHz grade. Its own limits file holds those of conon_fex with pclk at 10.000 ns in func
# mode; conon_fex.limits.toml stays out, since its 85 MHz pclk entry would bind first.
# The design description runs every bench run with pclk at 10.000 ns through +pclk_period_ns.
include = ["signoff/conon_fex-fast.limits.toml", "signoff/conon_fex.common.toml"]
name = "conon_fex-fast"
design = "flow/fast/design.json"

[vars]
netlist = "build/fast/synth/conon_fex.v"
layout = "build/fast/results"

[files]
synth = "$netlist"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

