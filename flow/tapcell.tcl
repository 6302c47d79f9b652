# Row cutting and taps

# Check the macro places before rows are cut round them
source $::env(ROA_ROOT)/flow/checks.tcl
check_macro_places

# Drop row pieces under 14 um beside the macros, which would get no tap
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x 4 -halo_width_y 4 -row_min_width 14 -row_min_height 14

# Hold the SRAM read capture flops at their macro pins through global placement
source $::env(ROA_ROOT)/flow/rows.tcl
source $::env(ROA_ROOT)/flow/capture_flops.tcl
place_capture_flops [core_rows]
