# Scan flop swap on the synthesized netlist

# Swap ahead of the flow, which reads the constraints into every stage before its hooks run. An exception
# names its registers as instances, and a replaced instance would drop out of it.
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(ROA_SRAM_LIB)
read_verilog $::env(ROA_NETLIST)
link_design roa

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each flop by its muxed-D twin, keeping name, place and connections
set swapped 0
set kinds {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master_name -> kind]} {
    continue
  }
  set scan_master [$db findMaster "sky130_fd_sc_hd__s$kind"]
  if {$scan_master eq "NULL"} {
    error "flop $master_name of [$inst getName] has no scan twin"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable

  # Loop each flop onto itself until the chains are stitched, so that no scan input floats
  set output [$scan_inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "scan_q_$name"]
  }
  [$scan_inst findITerm SCD] connect [$output getNet]
  incr swapped
  dict incr kinds $master_name
}

dict for {kind count} $kinds {
  puts "scan swap: $count x $kind"
}
puts "scan swap: $swapped flops replaced"
if {$swapped == 0} {
  error "scan swap found no flops to replace"
}

write_verilog $::env(ROA_SWAPPED_NETLIST)
