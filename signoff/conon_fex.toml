include = "signoff/conon_fex.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/conon_fex.v"
def = "build/flow/orfs/results/sky130hd/conon_fex/base/6_final.def"
gds = "build/flow/orfs/results/sky130hd/conon_fex/base/6_final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
