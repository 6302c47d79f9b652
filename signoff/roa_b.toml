# Outline revision B
include = "signoff/roa_b.limits.toml"
design = "design.json"

[files]
synth = "build/synth/roa.v"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[mode]]
name = "func"
sdc = ["constraints/roa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/roa_shift.sdc"]

# Port drivers and loads
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 25

# Scan ports in shift mode
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]

# SRAM address and mask pins
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/wmask0*", "*u_macro/addr1*"]
reason = "the SRAM view limits these pins to 0.04 ns of slew, which no kit cell can drive; the SDC holds them to the design's 0.75 ns limit instead"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis, so the RTL ties scan_out low and leaves scan_in unread"

# Register write data above bit 15
[[allow]]
what = "unread_input"
names = ["reg_wdata[31:16]"]
reason = "no register has writable bits above bit 15, so the upper half of the write data is never stored"
