# Repair of the routed layout, hooked after detailed routing. The flow's
# script holds the strip's nets and checks the domains after it. The stage
# sees the flow's capacitance and slew margins under the project's own names,
# since the flow clears its own variables that belong to earlier stages.
# The repair's own extraction read the worst path of the frozen netlist 0.56 ns
# better than sign-off, so it keeps 0.8 ns of setup in hand.
source $::env(CANGW_ROOT)/flow/eco.tcl
set held [eco_hold_strip_nets]
repair_routed_timing -rounds 2 -setup_margin 0.8 -hold_margin 0.1 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args $::all_args \
  -design_args [list -cap_margin $::env(CANGW_CAP_MARGIN) -slew_margin $::env(CANGW_SLEW_MARGIN)]
eco_release_strip_nets $held
