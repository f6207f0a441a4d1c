# Release 1.1: the functional ECO on release 1.0's final layout, netlist side.
# The patch is applied to a copy of the released sources, the copy is
# synthesized as the release was, and the cones of the registers whose inputs
# changed are turned into edits of the released database.
ECO_BUILD = build/eco1
ECO_SOURCE = $(ECO_BUILD)/src
ECO_PATCH = eco/eco1.patch
ECO_RTL = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(DESIGN_RTL))
ECO_SYNTH = $(ECO_BUILD)/synth
ECO_EDITS = $(ECO_BUILD)/edits.tcl
ECO_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2

# as run_if_changed, for targets of this file
define eco_if_changed
	@mkdir -p $(dir $(1)); \
	hash=$$(cat $(2) | sha256sum | cut -c1-64); \
	if [ "$$hash" = "$$(cat $(1) 2>/dev/null)" ]; then \
	  echo "$(notdir $(basename $(1))): inputs unchanged"; \
	else \
	  rm -f $(1); start=$$(date +%s); \
	  $(MAKE) --no-print-directory -f Makefile $(3) && \
	  echo "$$hash" > $(1) && echo "$(notdir $(basename $(1))): $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: eco1-source eco1-synth eco1-edits do-eco1-synth do-eco1-edits

# the released sources with the patch applied
eco1-source:
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	@cp -r rtl tb model $(ECO_SOURCE)/
	@patch -s -d $(ECO_SOURCE) -p1 < $(ECO_PATCH) || { echo "eco1: the patch does not apply"; exit 1; }
	@echo "eco1: $(ECO_PATCH) applied to a copy in $(ECO_SOURCE)"

eco1-synth: eco1-source
	$(call eco_if_changed,$(ECO_SYNTH)/synth.hash,$(ECO_RTL) tools/synth.tcl $(CONSTRAINTS),do-eco1-synth)

do-eco1-synth:
	rm -rf $(ECO_SYNTH) && mkdir -p $(ECO_SYNTH)
	$(SYNTHESIS) $(ECO_SYNTH) $(FLOW_SDC) $(ECO_RTL) > $(ECO_SYNTH)/synth.log 2>&1 || (tail -20 $(ECO_SYNTH)/synth.log; false)
	cat $(ECO_SYNTH)/results.txt

# Database edits from the released final netlist and the new synthesis. The
# released netlist with the edits applied is proved equal to the patched RTL
# before any layout work. The sign-off's frozen except list is a copy of the
# cells that the edits remove, and is compared with them on every call.
ECO_FROZEN_CONFIG = signoff/cangw_eco1.toml
eco1-edits: eco1-synth final
	$(call eco_if_changed,$(ECO_BUILD)/edits.hash,$(FINAL_NETLIST) $(ECO_SYNTH)/cangw.v scripts/eco_cones.py tools/equivalence.sh,do-eco1-edits)
	python3 scripts/check_frozen_except.py $(ECO_FROZEN_CONFIG) $(ECO_BUILD)/edits.json

do-eco1-edits:
	python3 scripts/eco_cones.py $(FINAL_NETLIST) $(ECO_SYNTH)/cangw.v --prefix eco1 \
	  --liberty $(ECO_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(foreach macro,$(MACRO_MASTERS),--lef $(ECO_PLATFORM)/lef/$(macro).lef) \
	  --edits $(ECO_EDITS) --summary $(ECO_BUILD)/edits.json --netlist $(ECO_BUILD)/edited.v
	$(EQUIVALENCE) $(ECO_BUILD)/equivalence $(ECO_BUILD)/edited.v $(ECO_SYNTH)/stages $(ECO_RTL) \
	  > $(ECO_BUILD)/equivalence.log 2>&1 || { tail -5 $(ECO_BUILD)/equivalence.log; echo "eco1: the edited netlist is not proved equal to the patched RTL"; exit 1; }
	@echo "eco1: the edited netlist is proved equal to the patched RTL"

# Layout side. The edits are applied to the routed layout of release 1.0, and
# each step keeps its database in the ECO's results folder and reruns only
# when the content of its inputs changes.
ECO1_BUILD = build/eco1
ECO1_EDITS = $(ECO_EDITS)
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
	$(call eco_if_changed,$(ECO1_STAGES)/final.hash,$(ECO1_RESULTS)/eco_3_repair.odb $(ECO1_INPUTS) flow/fill.tcl,do-eco1-final)

eco1-edit: eco1-edits
	$(call eco_if_changed,$(ECO1_STAGES)/edit.hash,$(ORFS_RESULTS)/6_final.odb $(ECO1_EDITS) $(ECO1_INPUTS),do-eco1-edit)

eco1-route: eco1-edit
	$(call eco_if_changed,$(ECO1_STAGES)/route.hash,$(ECO1_RESULTS)/eco_1_edit.odb $(ECO1_INPUTS),do-eco1-route)

eco1-repair: eco1-route
	$(call eco_if_changed,$(ECO1_STAGES)/repair.hash,$(ECO1_RESULTS)/eco_2_route.odb $(ECO1_INPUTS) tools/tools.mk tools/routed_repair.tcl,do-eco1-repair)

# edits, placement of the new cells and incremental global route
do-eco1-edit:
	test -f $(ECO1_EDITS) || { echo "eco1: no edits in $(ECO1_EDITS)"; exit 1; }
	rm -f $(ECO1_RESULTS)/eco_* $(ECO1_RESULTS)/6_* $(ECO1_STAGES)/route.hash $(ECO1_STAGES)/repair.hash $(ECO1_STAGES)/final.hash
	mkdir -p $(ECO1_RESULTS) $(ECO1_STAGES)
	ECO_STEP=edit ECO_INPUT=$(ORFS_RESULTS)/6_final.odb ECO_EDITS=$(abspath $(ECO1_EDITS)) \
	  $(ECO1_RUN) RUN_LOG_NAME_STEM=eco_1_edit > $(ECO1_STAGES)/edit.log 2>&1 \
	  || (grep -E "ERROR|Error|eco:" $(ECO1_STAGES)/edit.log; false)
	grep "^eco:" $(ECO1_STAGES)/edit.log

do-eco1-route:
	rm -f $(ECO1_RESULTS)/eco_2_* $(ECO1_RESULTS)/eco_3_* $(ECO1_RESULTS)/6_* $(ECO1_STAGES)/repair.hash $(ECO1_STAGES)/final.hash
	ECO_STEP=route ECO_INPUT=$(ECO1_RESULTS)/eco_1_edit.odb \
	  $(ECO1_RUN) RUN_LOG_NAME_STEM=eco_2_route > $(ECO1_STAGES)/route.log 2>&1 \
	  || (grep -E "ERROR|Error" $(ECO1_STAGES)/route.log; false)
	grep -E "^eco:|Number of violations" $(ECO1_STAGES)/route.log | tail -3

# repair on the extracted wires, routing again where it changed
do-eco1-repair:
	rm -f $(ECO1_RESULTS)/eco_3_* $(ECO1_RESULTS)/6_* $(ECO1_STAGES)/final.hash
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
	  $(MAKE) --no-print-directory -f Makefile FLOW_BUILD=$(ECO1_BUILD) $$check || { echo "$$check: FAIL"; status=1; }; \
	done; \
	exit $$status

# the ECO's own checks and worst-case runs, then its sign-off run with the same
# locked limits
ECO1_SIGNOFF_CONFIG = signoff/cangw_eco1.toml
ECO1_SIGNOFF_OUT = $(ECO1_BUILD)/signoff
.PHONY: eco1-signoff
eco1-signoff: eco1
	@status=0; \
	$(MAKE) --no-print-directory -f Makefile eco1-checks || status=1; \
	$(MAKE) --no-print-directory -f Makefile eco1-worst-case || status=1; \
	signoff run $(ECO1_SIGNOFF_CONFIG) --out $(ECO1_SIGNOFF_OUT) -j $(FLOW_THREADS) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# the kit's full deck on the ECO's final layout, as make release-1.0-drc-full on release 1.0's
ECO1_DRC_FULL_OUT = $(ECO1_BUILD)/signoff_drc_full
.PHONY: eco1-drc-full
eco1-drc-full: eco1
	sed -e 's/^extra_rules = false/extra_rules = true/' -e 's/^design = /patience = 4\ndesign = /' \
	  $(ECO1_SIGNOFF_CONFIG) > $(ECO1_BUILD)/cangw_eco1_drc_full.toml
	grep -q "^extra_rules = true" $(ECO1_BUILD)/cangw_eco1_drc_full.toml
	signoff run $(ECO1_BUILD)/cangw_eco1_drc_full.toml --only drc --out $(ECO1_DRC_FULL_OUT) -j $(FLOW_THREADS)

# hand-off views of the ECO's final layout, read back against its sign-off run
.PHONY: eco1-handoff
eco1-handoff: eco1
	$(MAKE) --no-print-directory -f Makefile -o final FLOW_BUILD=$(ECO1_BUILD) SIGNOFF_CONFIG=$(ECO1_SIGNOFF_CONFIG) \
	  SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT) views check-views

# the ECO's changes drawn over release 1.0's layout
.PHONY: eco1-picture
eco1-picture: eco1
	mkdir -p runs
	$(PICTURE) --def $(ECO1_STAGES)/6_final.def --start $(FINAL_DEF) --changes runs/eco1_changes.png

# The specification's worst case of frame ends (Frame ends under load) at the
# shortest nominal bit, at 1 Mbit/s and at 590 kbit/s. Its runs would take
# the sign-off's testbench over its time budget, so the run stands in a patch
# of its own over the ECO's sources and runs here. ECO1_WORST_RTL=rtl runs it
# on release 1.0's RTL, where it must fail.
ECO1_WORST = $(ECO_BUILD)/worst
ECO1_WORST_PATCH = eco/eco1_worst.patch
ECO1_WORST_BITS = 15 133 225
ECO1_WORST_RTL = $(ECO1_WORST)/src/rtl
ECO1_WORST_BENCH = $(addprefix $(ECO1_WORST)/src/,model/cangw_model_frame.sv model/cangw_model.sv \
	tb/cangw_tb_pkg.sv tb/can_line.sv tb/host_source.sv tb/host_sink.sv tb/ring_master.sv tb/cangw_tb.sv)
.PHONY: eco1-worst-case
eco1-worst-case:
	@rm -rf $(ECO1_WORST) && mkdir -p $(ECO1_WORST)/src
	@cp -r rtl tb model $(ECO1_WORST)/src/
	@patch -s -d $(ECO1_WORST)/src -p1 < $(ECO_PATCH) && patch -s -d $(ECO1_WORST)/src -p1 < $(ECO1_WORST_PATCH) \
	  || { echo "worst case: the patches do not apply"; exit 1; }
	@status=0; \
	for bit in $(ECO1_WORST_BITS); do \
	  log=$(ECO1_WORST)/bit$$bit.log; \
	  timeout 600 $(SIMULATE_RTL) cangw_tb +incdir+$(ECO1_WORST)/src/tb $(patsubst rtl/%,$(ECO1_WORST_RTL)/%,$(DESIGN_RTL)) \
	    $(ECO1_WORST_BENCH) $(NETLIST_MODELS) +test=worst +worst_bit=$$bit +period_ns=7.5 > $$log 2>&1 || status=1; \
	  grep -E "FAIL|^worst: (bit|host)" $$log | head -12; \
	  [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" = "BENCH PASS" ] || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "worst case: PASS"; else echo "worst case: FAIL"; exit 1; fi
