# worst setup slack into the enable of each kind of release 1.3's new gates,
# on the flow's extraction of a final layout, func mode, slow corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(CHECK_DB)
source $platform/setRC.tcl
set ::clock_tree_built 1
source $::env(CANGW_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

foreach gate {u_gate_quanta u_gate_shadow u_gate_entry u_gate_offset u_gate_stage1 u_gate_stage2 u_gate_stage3 u_gate_control u_gate_frame u_gate_word u_gate_increment slgcp_0} {
  set pins [get_pins -quiet -hierarchical *.${gate}*/GATE]
  if {![llength $pins]} {
    puts "gate enable $gate: FAIL, no gate"
    continue
  }
  set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
  puts [format "gate enable %s: %d gates, worst setup slack %.3f ns" $gate [llength $pins] [get_property $path slack]]
}
