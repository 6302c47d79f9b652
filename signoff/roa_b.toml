# Outline revision B
include = ["signoff/roa_b.limits.toml", "signoff/roa_b.block.toml"]
design = "design.json"

[files]
synth = "build/synth/roa.v"
def = "build/flow_b/results/sky130hd/roa/base/6_final.def"
gds = "build/flow_b/roa_b.gds"
