# Release 1.3: release 1.2's function with tighter clock gates, laid out
# with release 1.2's stages. Only the spare islands and the placement of the
# odd channels' front ends and of engine 0 differ.
include $(dir $(lastword $(MAKEFILE_LIST)))r12_config.mk

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CANGW_FLOW)/r13_place.tcl

# Release 1.2's spare islands, each with a clock gate and an enable register
# added. The mix is release 1.2's, by family and count, in its order.
export CANGW_SPARE_MIX = inv 3 nand2 1 nor2 1 a22oi 3 mux2 1 buf 1 sdfrbpq 3 o21ai 1 a21oi 1 a21o 1
export CANGW_SPARE_AON_MIX = inv 1 nand2 1 nor2 1 a22oi 2 mux2 1 buf 1 sdfrbpq 2 o21ai 1

# Regions that move charge out of the south half of the central column, the
# worst tile of the droop estimate (Specification, Power of release 1.3).
# The front ends of the odd channels stand east of it, in the south-east
# tile, and engine 0 north of it, in the north central tile, whose supply
# has room for its charge. The south-east region starts on the first row
# above the strip's shared rail: a region over the strip's rows made the fill
# cells there members of both.
export CANGW_CHARGE_REGIONS = front_east g_engine[1].g_context[ 1770 75.6 2300 500 \
	engine_north g_engine[0].u_engine 900 900 1750 1350

# Repeaters that timing repair puts into a region's group on a net into the
# strip join the strip like any other (Specification, Power domains).
export CANGW_ADOPT_GROUPS = front_east engine_north

# Scan chains run out and back through a sector around the scan ports each,
# so that every chain ends near its output clamp (Specification, Resets and
# scan).
export CANGW_SCAN_SECTORS = 1
