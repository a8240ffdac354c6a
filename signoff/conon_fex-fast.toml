# The 100 MHz grade. Its own limits file holds those of conon_fex with pclk at 10.000 ns in func
# mode; conon_fex.limits.toml stays out, since its 85 MHz pclk entry would bind first.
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

# WORKLOAD AT THE GRADE'S PERIOD
# The locked bench runs pclk at 11.764 ns from a localparam, and power is signed off at the mode's
# 10 ns. scripts/bench_copy.sh writes the copy with that one line changed (make fast-bench-copy).
[[extra_bench]]
top = "conon_fex_tb"
files = ["build/eco1/src/model/fex_model.sv", "build/eco1/src/tb/fex_tb_pkg.sv", "build/fast/bench/conon_fex_tb.sv"]
plusargs = ["+test=workload +pclk=10ns"]
timescale = "1ns/1ps"

[power]
workload = "test=workload,pclk=10ns"
