source flow/handoff_load.tcl

# The port budgets take the built tree's mean arrival, so the mode is read as
# after clock tree synthesis.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc $::env(HANDOFF_WRITE_SDC)
