set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

# one corner a session
set corner $::env(HANDOFF_CORNER)
dict set corner_libs slow {stdcell_slow_1p08V_125C slow_1p08V_125C}
dict set corner_libs fast {stdcell_fast_1p32V_m40C fast_1p32V_m55C}
lassign [dict get $corner_libs $corner] cell_lib macro_lib
read_liberty $platform/lib/sg13g2_$cell_lib.lib
foreach macro $macros {
  read_liberty $platform/lib/${macro}_$macro_lib.lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
