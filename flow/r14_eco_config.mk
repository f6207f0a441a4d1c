# Timing ECO of release 1.4 on its routed layout: release 1.4's settings,
# and release 1.3's margins of the repair on the sign-off's parasitics.
include $(dir $(lastword $(MAKEFILE_LIST)))r14_config.mk

export CANGW_ECO_SETUP_MARGIN = 0.05
export CANGW_ECO_HOLD_MARGIN = 0.05
export CANGW_ECO_SLEW_MARGIN = 10
export CANGW_ECO_CAP_MARGIN = 10

# Nets on late paths whose driver's slew is over 0.6 ns at the slow corner
# are repaired to a quarter of the slew limit.
export CANGW_ECO_PATH_SLEW = 0.6
export CANGW_ECO_PATH_SLEW_MARGIN = 75

# the final report's hook: release 1.2's, and the strip's spacer cells
export PRE_FINAL_REPORT_TCL = $(CANGW_FLOW)/r13_fill.tcl

# at most this many cells sized by trial on the worst paths
export CANGW_ECO_MOST_SIZINGS = 40

# Cells within 15 um of a new or resized cell may move to make room for it;
# the stage stops if legalization moves any cell more than 30 um.
export CANGW_ECO_NEIGHBOURHOOD = 15
export CANGW_ECO_MOST_MOVE = 30

# The late clock arrival of every core clock sink at the slow corner, on
# the sign-off's parasitics of the round's input, is aimed 0.05 ns under
# the limit of 3.0 ns. A clock buffer that a round resizes and the sinks
# that legalization moves get their nets routed again, and on release 1.4's
# layout the first round's sizing read 0.1 ns later after routing than the
# tree as built (2.945 to 3.040 ns), so the clock tree is held as it stands
# unless it misses the aim.
export CANGW_ECO_INSERTION_AIM = 2.95
export CANGW_ECO_HOLD_CLOCK = 1
