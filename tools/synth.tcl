lassign $argv out_dir sdc
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count 8

# slow corner, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $platform/lef/$macro.lef
}

# cells left to layout
set_dont_use -quiet {sg13g2_IOPad* sg13g2_dlygate4sd* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_ebufn_* sg13g2_einvn_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers keep their names, polarity and count, so that the sign-off check of
# the final netlist against the RTL pairs them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# A unit alone is synthesized for its own proofs, under SYNTH_TOP. In the
# whole block the always-on part is built apart, so that no logic moves
# across the domain boundary, and its cells carry its instance path in
# their names.
set top [expr {[info exists ::env(SYNTH_TOP)] ? $::env(SYNTH_TOP) : "cangw"}]
if {$top eq "cangw"} {
  set_keep_hierarchy -ports cangw_aon
}

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
write_netlist -flat -paths $out_dir/cangw.v
