# Picture of one bank and its port clock gates

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $::env(PICTURE_DEF)

# Show cells and signal wires, without taps, fill, tracks and supplies
gui::set_display_controls "Layers/*" visible false
foreach layer_name {met1 met2 met3 met4} {
  gui::set_display_controls "Layers/$layer_name" visible true
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Tracks/*" visible false

# Frame the bank's macro with its two gates, with a margin
set bank $::env(PICTURE_BANK)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp "^g_bank\\W*${bank}\\W" [$inst getName]]} {
    set macro $inst
  }
}
if {$macro eq ""} {
  error "picture: no SRAM of bank $bank"
}
set boxes [list [$macro getBBox]]
set gates {}
foreach pin {clk0 clk1} {
  set net [[$macro findITerm $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend gates [$iterm getInst]
      lappend boxes [[$iterm getInst] getBBox]
    }
  }
}
if {[llength $gates] != 2} {
  error "picture: bank $bank has [llength $gates] port gates"
}
set margin [expr {25 * $dbu}]
set x0 [expr {([tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] - $margin) / double($dbu)}]
set y0 [expr {([tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] - $margin) / double($dbu)}]
set x1 [expr {([tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] + $margin) / double($dbu)}]
set y1 [expr {([tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] + $margin) / double($dbu)}]
puts [format "picture: bank %s, area %.1f %.1f %.1f %.1f um" $bank $x0 $y0 $x1 $y1]

# Highlight the gates, the gated clock nets and the nets into the gates
foreach gate $gates {
  puts "picture: gate [$gate getName] ([[$gate getMaster] getName])"
  select -type Inst -name [$gate getName] -highlight 0
  select -type Net -name [[[$gate findITerm GCLK] getNet] getName] -highlight 1
  select -type Net -name [[[$gate findITerm CLK] getNet] getName] -highlight 2
  select -type Net -name [[[$gate findITerm GATE] getNet] getName] -highlight 3
}

# Draw the whole bank, then each gate and its macro pin at close range
set stem [file rootname $::env(PICTURE_PNG)]
save_image -area [list $x0 $y0 $x1 $y1] -resolution 1.0 ${stem}_bank.png
set reach 20.0
foreach gate $gates pin {clk0 clk1} {
  set box [$gate getBBox]
  set pin_box [[$macro findITerm $pin] getBBox]
  set gx0 [expr {min([$box xMin], [$pin_box xMin]) / double($dbu) - $reach}]
  set gy0 [expr {min([$box yMin], [$pin_box yMin]) / double($dbu) - $reach}]
  set gx1 [expr {max([$box xMax], [$pin_box xMax]) / double($dbu) + $reach}]
  set gy1 [expr {max([$box yMax], [$pin_box yMax]) / double($dbu) + $reach}]
  save_image -area [list $gx0 $gy0 $gx1 $gy1] -resolution 0.05 ${stem}_$pin.png
  puts [format "picture: %s gate, area %.1f %.1f %.1f %.1f um" $pin $gx0 $gy0 $gx1 $gy1]
}
