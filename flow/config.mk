CANGW_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
CANGW_ROOT := $(patsubst %/,%,$(dir $(CANGW_FLOW)))

export DESIGN_NAME = cangw
export DESIGN_NICKNAME = cangw
export PLATFORM = ihp-sg13g2
export CANGW_FLOW CANGW_ROOT

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(CANGW_ROOT)/build/flow/synth/cangw.v
export SDC_FILE = $(CANGW_ROOT)/constraints/layout.sdc

# libraries, both corners
CANGW_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(CANGW_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(CANGW_MACROS),$(PLATFORM_DIR)/gds/$(macro).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(CANGW_MACROS),$(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(CANGW_MACROS),$(PLATFORM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export LOAD_ADDITIONAL_FILES = 0

# Floorplan. The outline was set by 53% utilization at 1.5:1 with a 10 um
# margin on the netlist of the frozen RTL, and is now held, so that a change
# of a few hundred cells moves no macro off the power grid it was built on.
export DIE_AREA = 0 0 2639.41 1767.15
export CORE_AREA = 10.08 11.34 2628.96 1753.92
export POST_FLOORPLAN_TCL = $(CANGW_FLOW)/floorplan.tcl
export PRE_IO_PLACEMENT_TCL = $(CANGW_FLOW)/pins.tcl
export PDN_TCL = $(CANGW_FLOW)/pdn.tcl
export POST_PDN_TCL = $(CANGW_FLOW)/taps.tcl
export MACRO_PLACE_HALO = 0 0
export MAKE_TRACKS = $(CANGW_FLOW)/tracks.tcl

# placement
export PLACE_DENSITY_LB_ADDON = 0.25
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CANGW_FLOW)/place.tcl
export POST_RESIZE_TCL = $(CANGW_FLOW)/resize.tcl
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100

# Repairs before routing keep 0.3 ns of setup in hand, which the extracted
# wires of the routed layout take back.
export SETUP_SLACK_MARGIN = 0.3

# Sign-off reads the slow corner's wires with 12% more capacitance than the
# flow's extraction, so repairs keep loads 20% and slews 20% under their
# limits. At 15% one register still read 300.4 fF against 300, and a gate
# whose wire went round a filter macro read 2.52 ns against 2.51.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
export CANGW_CAP_MARGIN = $(CAP_MARGIN)
export CANGW_SLEW_MARGIN = $(SLEW_MARGIN)
export SKIP_GATE_CLONING = 1

# clock tree, then repair against the port budgets of the built tree
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.25
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CANGW_FLOW)/cts.tcl

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(CANGW_FLOW)/fastroute.tcl
# Global routing may end with some overflow at the mouth of the lower filter
# band, which detailed routing clears.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -keep_to_tracks -allow_congestion -verbose
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(CANGW_FLOW)/antennas.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export DETAILED_ROUTE_ARGS = -bridge_antennas -droute_end_iter 64 -verbose 1

# fill cells only, since decap cells break the Metal1 spacing rule
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_FINAL_REPORT_TCL = $(CANGW_FLOW)/fill.tcl
export PWR_NETS_VOLTAGES = VDD_SW 1.08 VDD_AON 1.08
export GND_NETS_VOLTAGES = VSS 0.0

export SKIP_REPORT_METRICS = 1
