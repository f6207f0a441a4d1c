# synthesis: script, output folder, constraints, sources
SYNTHESIS = gatesyn tools/synth.tcl
SYNTHESIS_VERSION = gatesyn --version

# The stock flow and the layout sessions run on this executable, which takes
# OpenROAD's command line and Tcl.
LAYOUT_EXE = /usr/local/bin/laypnr
LAYOUT = $(LAYOUT_EXE) -no_init -exit
LAYOUT_VERSION = $(LAYOUT_EXE) -version

# equivalence of a netlist with the RTL: folder, netlist, synthesis stages, sources
EQUIVALENCE = bash tools/equivalence.sh
EQUIVALENCE_VERSION = eqcheck --version

# equivalence of new RTL with released RTL, unit by unit: folder, released
# and new RTL folders
EQUIVALENCE_UNITS = bash tools/equivalence_units.sh

SIMULATOR_VERSION = poppy --version

# four-state simulation: top module, then sources and plusargs; the kit's cell
# models run without their timing
SIMULATE = poppy sim -nospecify --threads 2 --build-threads 2 --top

# the same on RTL, with registers starting at 0: the reset synchronizers have
# no asynchronous reset, so the internal resets are unknown for two clk edges,
# and an assertion that they disable would fail on unknown values there
SIMULATE_RTL = poppy sim -nospecify --x-initial 0 --threads 2 --build-threads 2 --top

# repair of the routed layout on its extracted wires, after detailed routing
export POST_DETAIL_ROUTE_TCL = $(abspath tools/routed_repair.tcl)
