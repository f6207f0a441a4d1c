# The pin constraints of release 1.0 stand as they were, and every pin is
# then fixed where release 1.0's pin placement put it.
source $::env(CANGW_FLOW)/pins.tcl
source $::env(CANGW_RELEASED_PINS)
