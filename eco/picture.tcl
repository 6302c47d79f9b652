# Picture of change 1

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $::env(PICTURE_DEF)

# Show cells, without taps, fill, tracks and the wires of other nets
gui::set_display_controls "Layers/*" visible false
foreach layer_name {met1 met2 met3 met4} {
  gui::set_display_controls "Layers/$layer_name" visible true
}
foreach kind {Signal Power Ground Clock Reset Analog Scan} {
  gui::set_display_controls "Nets/$kind" visible false
}
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Tracks/*" visible false

# Frame the nets of the change and the lock and enable flops, with a margin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes {}
foreach net [$block getNets] {
  if {[string match eco1_* [$net getName]] || [regexp {^u_regs\.(locked|link_enable)_q\\\[\d+\\\]$} [$net getName]]} {
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set margin [expr {20 * $dbu}]
set x0 [expr {([tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] - $margin) / double($dbu)}]
set y0 [expr {([tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] - $margin) / double($dbu)}]
set x1 [expr {([tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] + $margin) / double($dbu)}]
set y1 [expr {([tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]] + $margin) / double($dbu)}]
puts [format "picture: area %.1f %.1f %.1f %.1f um" $x0 $y0 $x1 $y1]

# Highlight the rewired spares and the new nets
select -type Net -name eco1_* -highlight 0
select -type Net -name u_regs.locked_q* -highlight 1
select -type Inst -name u_regs.locked_q* -highlight 1
select -type Inst -name u_regs.link_enable_q* -highlight 2
foreach net [$block getNets] {
  if {[string match eco1_* [$net getName]]} {
    foreach iterm [$net getITerms] {
      if {[string match spare_* [[$iterm getInst] getName]]} {
        select -type Inst -name [[$iterm getInst] getName] -highlight 3
      }
    }
  }
}
save_image -area [list $x0 $y0 $x1 $y1] -resolution 0.5 $::env(PICTURE_PNG)
