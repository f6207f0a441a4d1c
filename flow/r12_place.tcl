source $::env(CANGW_FLOW)/spares.tcl
source $::env(CANGW_FLOW)/place.tcl
