set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

# cell views, so that the netlists link as in a layout session
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# a timing model in a netlist that joins every port of the block
if {[info exists ::env(CHECK_MODEL)]} {
  read_lef [file join [file dirname $::env(CHECK_MODEL)] cangw.lef]
  puts "read back: start"
  read_liberty $::env(CHECK_MODEL)
  read_verilog $::env(CHECK_WRAPPER)
  link_design cangw_wrapper
  set pins [get_pins u_block/*]
  puts "read back: [llength $pins] model pins"
  foreach pin $pins {
    if {[llength [get_nets -quiet -of_objects $pin]] == 0} {
      puts "read back: unconnected model pin [get_full_name $pin]"
    }
  }
}

# a mode's constraints on the final netlist
if {[info exists ::env(CHECK_SDC)]} {
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach macro $macros {
    read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
  }
  puts "read back: start"
  read_verilog $::env(CHECK_NETLIST)
  link_design cangw
  puts "read back: [llength [get_ports *]] ports, [llength [get_cells *]] cells"
  read_sdc $::env(CHECK_SDC)
  puts "read back: [llength [all_clocks]] clocks"
}
puts "read back: done"
