# Outline revision A, metal-only change 1 on the released layout
include = ["signoff/roa_a.limits.toml", "signoff/roa_a.block.toml"]
design = "eco/roa_eco1.json"

[files]
synth = "build/eco1/synth/roa.v"
def = "build/flow_a/results/sky130hd/roa/eco1/6_final.def"
gds = "build/flow_a/roa_a_eco1.gds"

# The change rewires spare cells of the released layout and touches metal and via layers only
[frozen]
start = "build/flow_a/results/sky130hd/roa/base/6_final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "change 1 is made in metal on the released base layers, so every cell, fill cell, clock tree cell and pin stays as released"

# No cell of the released layout is added, removed, moved or resized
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
