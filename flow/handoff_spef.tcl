set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

# The layout is read from the DEF with the technology LEF, so that every
# via keeps the LEF's resistance per cut.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(HANDOFF_DEF)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)

# corner scaling
set cap_scale $::env(HANDOFF_CAP_SCALE)
adjust_rc -res_factor $::env(HANDOFF_RES_SCALE) -cc_factor $cap_scale -gndc_factor $cap_scale
write_spef $::env(HANDOFF_SPEF)
