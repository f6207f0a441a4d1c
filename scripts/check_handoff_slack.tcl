source flow/handoff_load.tcl

# The mode is read as after the tree, and the SPEF again after it, because a
# load that the SDC sets is timed wrongly until the wires are read anew.
set ::clock_tree_built 1
source $::env(CHECK_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(HANDOFF_SPEF)

report_worst_slack -max -digits 6
report_worst_slack -min -digits 6
