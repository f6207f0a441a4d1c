source $::env(CANGW_FLOW)/r13_regions.tcl
source $::env(CANGW_FLOW)/r13_spares.tcl
source $::env(CANGW_FLOW)/place.tcl
