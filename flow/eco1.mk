# ECO 1 on the routed layout of release 1.0. The edits come as OpenROAD
# network commands in ECO1_EDITS. Each step keeps its database in the ECO's
# results folder and reruns only when the content of its inputs changes.
ECO1_BUILD = build/eco1
ECO1_EDITS ?= $(ECO1_BUILD)/edits.tcl
ECO1_STAGES = $(ECO1_BUILD)/stages
ECO1_WORK = $(abspath $(ECO1_BUILD)/orfs)
ECO1_RESULTS = $(ECO1_WORK)/results/ihp-sg13g2/cangw/base
ECO1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(ECO1_WORK) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(FLOW_THREADS)
ECO1_RUN = $(ECO1_ORFS) run RUN_SCRIPT=$(abspath flow/eco1.tcl)
ECO1_INPUTS = flow/eco1.tcl flow/config.mk flow/domains.tcl flow/eco.tcl flow/fastroute.tcl $(CONSTRAINTS)

.PHONY: eco1 eco1-edit eco1-route eco1-repair eco1-checks
.PHONY: do-eco1-edit do-eco1-route do-eco1-repair do-eco1-final

eco1: eco1-repair
	$(call run_if_changed,$(ECO1_STAGES)/final.hash,$(ECO1_RESULTS)/eco_3_repair.odb $(ECO1_INPUTS) flow/fill.tcl,do-eco1-final)

eco1-edit: final
	$(call run_if_changed,$(ECO1_STAGES)/edit.hash,$(ORFS_RESULTS)/6_final.odb $(ECO1_EDITS) $(ECO1_INPUTS),do-eco1-edit)

eco1-route: eco1-edit
	$(call run_if_changed,$(ECO1_STAGES)/route.hash,$(ECO1_RESULTS)/eco_1_edit.odb $(ECO1_INPUTS),do-eco1-route)

eco1-repair: eco1-route
	$(call run_if_changed,$(ECO1_STAGES)/repair.hash,$(ECO1_RESULTS)/eco_2_route.odb $(ECO1_INPUTS) tools/tools.mk tools/routed_repair.tcl,do-eco1-repair)

# edits, placement of the new cells and incremental global route
do-eco1-edit:
	test -f $(ECO1_EDITS) || { echo "eco1: no edits in $(ECO1_EDITS)"; exit 1; }
	rm -f $(ECO1_RESULTS)/eco_* $(ECO1_RESULTS)/6_* && mkdir -p $(ECO1_RESULTS) $(ECO1_STAGES)
	ECO_STEP=edit ECO_INPUT=$(ORFS_RESULTS)/6_final.odb ECO_EDITS=$(abspath $(ECO1_EDITS)) \
	  $(ECO1_RUN) RUN_LOG_NAME_STEM=eco_1_edit > $(ECO1_STAGES)/edit.log 2>&1 \
	  || (grep -E "ERROR|Error|eco:" $(ECO1_STAGES)/edit.log; false)
	grep "^eco:" $(ECO1_STAGES)/edit.log

do-eco1-route:
	rm -f $(ECO1_RESULTS)/eco_2_* $(ECO1_RESULTS)/eco_3_* $(ECO1_RESULTS)/6_*
	ECO_STEP=route ECO_INPUT=$(ECO1_RESULTS)/eco_1_edit.odb \
	  $(ECO1_RUN) RUN_LOG_NAME_STEM=eco_2_route > $(ECO1_STAGES)/route.log 2>&1 \
	  || (grep -E "ERROR|Error" $(ECO1_STAGES)/route.log; false)
	grep -E "^eco:|Number of violations" $(ECO1_STAGES)/route.log | tail -3

# repair on the extracted wires, routing again where it changed
do-eco1-repair:
	rm -f $(ECO1_RESULTS)/eco_3_* $(ECO1_RESULTS)/6_*
	ECO_STEP=repair ECO_INPUT=$(ECO1_RESULTS)/eco_2_route.odb \
	  $(ECO1_RUN) RUN_LOG_NAME_STEM=eco_3_repair > $(ECO1_STAGES)/repair.log 2>&1 \
	  || (grep -E "ERROR|Error" $(ECO1_STAGES)/repair.log; false)
	grep -E "^eco:|Number of violations" $(ECO1_STAGES)/repair.log | tail -4

# fill, then the flow's own final report and GDS merge on the filled layout
do-eco1-final:
	rm -f $(ECO1_RESULTS)/6_*
	ECO_STEP=fill ECO_INPUT=$(ECO1_RESULTS)/eco_3_repair.odb \
	  $(ECO1_RUN) RUN_LOG_NAME_STEM=eco_4_fill > $(ECO1_STAGES)/fill.log 2>&1 \
	  || (grep -E "ERROR|Error" $(ECO1_STAGES)/fill.log; false)
	$(ECO1_ORFS) do-6_report do-gds > $(ECO1_STAGES)/final.log 2>&1 \
	  || (grep -E "ERROR|Error" $(ECO1_STAGES)/final.log; false)
	cp $(ECO1_RESULTS)/6_final.def $(ECO1_STAGES)/6_final.def
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_STAGES)/6_final.gds
	cp $(ECO1_RESULTS)/6_final.v $(ECO1_STAGES)/6_final.v

# The own layout checks read the ECO's final layout. They are called with
# FLOW_BUILD set to the ECO's folder, and never through own-checks, whose
# dependence on final would build release 1.0's stages there.
ECO1_CHECKS = $(filter-out mutant-proofs,$(OWN_CHECKS))
eco1-checks: eco1
	@status=0; \
	for check in $(ECO1_CHECKS); do \
	  $(MAKE) --no-print-directory -f flow/flow.mk FLOW_BUILD=$(ECO1_BUILD) $$check || { echo "$$check: FAIL"; status=1; }; \
	done; \
	exit $$status
