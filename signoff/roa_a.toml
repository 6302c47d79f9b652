# Outline revision A
include = "signoff/roa_a.limits.toml"
design = "design.json"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[mode]]
name = "func"
sdc = ["constraints/roa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/roa_shift.sdc"]
