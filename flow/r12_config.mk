# Release 1.2: release 1.1's function laid out again with spare cells and
# decoupling cells. Everything else is the flow of release 1.0.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Every pin stands where release 1.0 placed it, as the pin placement of
# its build records, since releases 1.1 and 1.2 keep its pins.
export PRE_IO_PLACEMENT_TCL = $(CANGW_FLOW)/r12_pins.tcl
export CANGW_RELEASED_PINS = $(CANGW_ROOT)/build/flow/orfs/results/ihp-sg13g2/cangw/base/3_2_place_iop.tcl

# Spare islands go in after the first global placement, before the chains
# are stitched, so that the spare flops join them. The pitch bounds the
# detour of a fix to 180 um each way (Specification, Spare cells).
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CANGW_FLOW)/r12_place.tcl
export CANGW_SPARE_PITCH = 180
export CANGW_SPARE_SLOTS = 16
export CANGW_SPARE_AON_SLOTS = 10

# Decoupling cells go in ahead of detailed routing. Capacitance in fF of
# each cell at the slow corner (Specification, Supply decoupling). The
# placement by drop takes one rail in a run, since it refuses a row that
# holds decaps already, so the strip gets its decaps from the fill pass.
export PRE_DETAIL_ROUTE_TCL = $(CANGW_FLOW)/decap.tcl
export CANGW_DECAP_CELLS = sg13g2_decap_8 33.8 sg13g2_decap_4 17.1

# about half of the 2.9 nF that the switched rail needs, near its drops
export CANGW_DECAP_TARGET = 1500000

# The routed repair adds about 1,550 hold buffers, some 23,000 um2. A
# reserve of 4% of every gap leaves about twice that, spread over the core,
# and 10% left the switched rail short of its decoupling target.
export CANGW_DECAP_RESERVE = 0.04

# fill, and the strip's spacer cells back in its group
export PRE_FINAL_REPORT_TCL = $(CANGW_FLOW)/r12_fill.tcl
