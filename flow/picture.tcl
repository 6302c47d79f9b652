# Layout picture

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $::env(PICTURE_DEF)

# Show cells and macros, without taps and tracks, and the signal wires of a routed layout only if asked
gui::set_display_controls "Layers/*" visible false
if {[info exists ::env(PICTURE_WIRES)]} {
  foreach layer_name {met1 met2 met3 met4} {
    gui::set_display_controls "Layers/$layer_name" visible true
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Tracks/*" visible false

# Draw the whole die at 2.5 um a pixel, coarse enough for a small file and fine enough to show cells
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -resolution 2.5 $::env(PICTURE_PNG)
