# Outline revision A
include = ["signoff/roa_a.limits.toml", "signoff/roa_a.block.toml"]
design = "design.json"

[files]
synth = "build/synth/roa.v"
def = "build/flow_a/results/sky130hd/roa/base/6_final.def"
gds = "build/flow_a/roa_a.gds"
