read_db $::env(HANDOFF_DB)

# Metal1 to Metal5 are closed inside the outline, and only the last 2 um
# next to the edge keep their shapes, where the signal pins stand.
write_abstract_lef -edge_detail 2 $::env(HANDOFF_DIR)/cangw.lef

# netlists, with and without the physical-only cells
write_verilog $::env(HANDOFF_DIR)/cangw.v
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_DIR)/cangw_logic.v
