# Release 1.3: release 1.2's function with tighter clock gates, from the
# released RTL with the patches of releases 1.1, 1.2 and 1.3 applied to a
# copy, laid out again in a build folder of its own with release 1.0's pins
# and outline and release 1.2's stages.
R13_BUILD = build/r13
R13_SOURCE = $(R13_BUILD)/src
R13_PATCHES = eco/eco1.patch eco/r12.patch eco/r13.patch
R13_RTL = $(patsubst rtl/%,$(R13_SOURCE)/rtl/%,$(DESIGN_RTL))
R13_THREADS = 4
R13_FLOW = $(MAKE) --no-print-directory -f flow/flow.mk FLOW_BUILD=$(R13_BUILD) FLOW_CONFIG=flow/r13_config.mk FLOW_THREADS=$(R13_THREADS) \
	FLOW_SETTINGS="flow/config.mk flow/r12_config.mk flow/r13_config.mk" \
	PLACE_SCRIPTS="flow/r13_place.tcl flow/r13_spares.tcl flow/r13_regions.tcl flow/r12_pins.tcl $(R12_RELEASED_PINS)" \
	ROUTE_SCRIPTS=flow/decap.tcl FINAL_SCRIPTS=flow/r12_fill.tcl DESIGN_RTL="$(R13_RTL)" \
	FREE_CLOCK_LIST=scripts/r13_free_clock_registers.txt SPARE_ARGS=--island-gates

.PHONY: r13-source r13-synth r13-floorplan r13-place r13-cts r13-grt r13-route r13-final
.PHONY: r13-check-placed r13-check-placed-bad-input r13-equivalence-placed r13-early r13-equivalence-released

# The copy is replaced only when its content changes, since other runs may
# be reading it.
r13-source:
	@rm -rf $(R13_SOURCE).new && mkdir -p $(R13_SOURCE).new
	@cp -r rtl tb model $(R13_SOURCE).new/
	@for patch in $(R13_PATCHES); do \
	  patch -s -d $(R13_SOURCE).new -p1 < $$patch || { echo "r13: $$patch does not apply"; exit 1; }; \
	done
	@if diff -rq $(R13_SOURCE).new $(R13_SOURCE) > /dev/null 2>&1; then \
	  rm -rf $(R13_SOURCE).new; \
	else \
	  rm -rf $(R13_SOURCE) && mv $(R13_SOURCE).new $(R13_SOURCE); \
	fi
	@echo "r13: $(R13_PATCHES) applied to a copy in $(R13_SOURCE)"

r13-synth r13-floorplan: r13-source
	$(R13_FLOW) $(patsubst r13-%,%,$@)

r13-place r13-cts r13-grt r13-route r13-final: r13-source r12-released-pins
	$(R13_FLOW) $(patsubst r13-%,%,$@)

r13-check-placed r13-check-placed-bad-input r13-equivalence-placed: r13-source r12-released-pins
	$(R13_FLOW) $(patsubst r13-%,%,$@)

r13-early: r13-place
	signoff run signoff/cangw_r13.toml --early $(R13_BUILD)/stages/3_place.def

# Release 1.3's RTL against release 1.2's, unit by unit, with clock gates
# taken as enables, so that the tighter gates are proved to change no
# register's next state.
r13-equivalence-released: r12-source r13-source
	$(EQUIVALENCE_UNITS) $(R13_BUILD)/equivalence_released $(R12_SOURCE)/rtl $(R13_SOURCE)/rtl

# the testbench, the re-sort testbench and the worst-case runs of frame ends
# on release 1.3's sources
.PHONY: r13-sort-latency r13-worst-case
r13-sort-latency: r13-source
	$(MAKE) --no-print-directory -f Makefile sort-latency SORT_BUILD=$(R13_BUILD)/sort \
	  SORT_SOURCES="$(patsubst rtl/%,$(R13_SOURCE)/rtl/%,$(SORT_SOURCES))"

r13-worst-case:
	$(MAKE) --no-print-directory -f Makefile worst-case R12_WORST=$(R13_BUILD)/worst \
	  R12_WORST_PATCHES="eco/eco1.patch eco/r12.patch eco/r12_worst.patch eco/r13.patch"

# Timing ECO on the routed layout. The sign-off's extraction reads a few
# paths and nets worse than the routed repair's own, so the sign-off's
# parasitics of the routed layout are taken first, and the ECO repairs on
# them. A round cannot see the wires of the nets that it changes or whose
# cells it moves until they are routed, so a second round repairs the first
# one's result on its own sign-off parasitics. Each round's build folder
# holds its layout: stages/6_final.* and the flow's database, as a stage's
# results; the second round's is the signed-off layout. Each step reruns
# only when the content of its inputs changes.
R13_ECO_INPUTS = flow/r13_eco.tcl flow/config.mk flow/r12_config.mk flow/r13_config.mk flow/r13_eco_config.mk \
	flow/domains.tcl flow/eco.tcl flow/fastroute.tcl flow/r12_fill.tcl flow/r13_fill.tcl flow/fill.tcl $(CONSTRAINTS)

# one round: $(1) its name, $(2) the build folder of its input layout,
# $(3) the target that makes that layout
define R13_ECO_ROUND
R13_$(1)_BUILD = $$(R13_BUILD)/$(1)
R13_$(1)_STAGES = $$(R13_$(1)_BUILD)/stages
R13_$(1)_WORK = $$(abspath $$(R13_$(1)_BUILD)/orfs)
R13_$(1)_RESULTS = $$(R13_$(1)_WORK)/results/ihp-sg13g2/cangw/base
R13_$(1)_INPUT_DB = $$(abspath $(2))/orfs/results/ihp-sg13g2/cangw/base/6_final.odb
R13_$(1)_PARASITICS = $$(R13_BUILD)/$(1)_parasitics
R13_$(1)_SPEF = slow $$(abspath $$(R13_$(1)_PARASITICS))/parasitics/slow_1p08V_125C.spef \
	fast $$(abspath $$(R13_$(1)_PARASITICS))/parasitics/fast_1p32V_m40C.spef
R13_$(1)_ORFS = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile DESIGN_CONFIG=$$(abspath flow/r13_eco_config.mk) \
	WORK_HOME=$$(R13_$(1)_WORK) OPENROAD_EXE=$$(LAYOUT_EXE) NUM_CORES=$$(R13_THREADS)
R13_$(1)_RUN = $$(R13_$(1)_ORFS) run RUN_SCRIPT=$$(abspath flow/r13_eco.tcl)

.PHONY: r13-$(1) r13-$(1)-parasitics r13-$(1)-repair r13-$(1)-route
.PHONY: do-r13-$(1)-parasitics do-r13-$(1)-repair do-r13-$(1)-route do-r13-$(1)-final

r13-$(1)-parasitics: $(3)
	$$(call eco_if_changed,$$(R13_$(1)_STAGES)/parasitics.hash,$(2)/stages/6_final.def $(2)/stages/6_final.gds $$(R13_SIGNOFF_CONFIG),do-r13-$(1)-parasitics)

r13-$(1)-repair: r13-$(1)-parasitics
	$$(call eco_if_changed,$$(R13_$(1)_STAGES)/repair.hash,$$(R13_$(1)_INPUT_DB) $$(filter-out slow fast,$$(R13_$(1)_SPEF)) $$(R13_ECO_INPUTS),do-r13-$(1)-repair)

r13-$(1)-route: r13-$(1)-repair
	$$(call eco_if_changed,$$(R13_$(1)_STAGES)/route.hash,$$(R13_$(1)_RESULTS)/eco_1_repair.odb $$(R13_ECO_INPUTS),do-r13-$(1)-route)

r13-$(1): r13-$(1)-route
	$$(call eco_if_changed,$$(R13_$(1)_STAGES)/final.hash,$$(R13_$(1)_RESULTS)/eco_2_route.odb $$(R13_ECO_INPUTS),do-r13-$(1)-final)

# the sign-off's extraction of the input layout, at each corner
do-r13-$(1)-parasitics:
	rm -f $$(R13_$(1)_STAGES)/repair.hash $$(R13_$(1)_STAGES)/route.hash $$(R13_$(1)_STAGES)/final.hash
	mkdir -p $$(R13_$(1)_STAGES)
	signoff run $$(R13_SIGNOFF_CONFIG) -D build=$$(R13_BUILD) -D layout=$(2) --only parasitics \
	  --out $$(R13_$(1)_PARASITICS) -j $$(R13_THREADS) > $$(R13_$(1)_STAGES)/parasitics.log 2>&1 || true
	tail -3 $$(R13_$(1)_STAGES)/parasitics.log
	for spef in $$(filter-out slow fast,$$(R13_$(1)_SPEF)); do \
	  test -s $$$$spef || { echo "r13 $(1): the sign-off wrote no $$$$spef"; exit 1; }; \
	done

# repair on the sign-off's parasitics, legalization and incremental global route
do-r13-$(1)-repair:
	rm -f $$(R13_$(1)_RESULTS)/eco_* $$(R13_$(1)_RESULTS)/6_* $$(R13_$(1)_STAGES)/route.hash $$(R13_$(1)_STAGES)/final.hash
	mkdir -p $$(R13_$(1)_RESULTS) $$(R13_$(1)_STAGES)
	ECO_STEP=repair ECO_INPUT=$$(R13_$(1)_INPUT_DB) ECO_SPEF="$$(R13_$(1)_SPEF)" \
	  $$(R13_$(1)_RUN) RUN_LOG_NAME_STEM=eco_1_repair > $$(R13_$(1)_STAGES)/repair.log 2>&1 \
	  || (grep -E "ERROR|Error|eco:" $$(R13_$(1)_STAGES)/repair.log; false)
	grep "^eco:" $$(R13_$(1)_STAGES)/repair.log | grep -v "^eco: moved"

do-r13-$(1)-route:
	rm -f $$(R13_$(1)_RESULTS)/eco_2_* $$(R13_$(1)_RESULTS)/6_* $$(R13_$(1)_STAGES)/final.hash
	ECO_STEP=route ECO_INPUT=$$(R13_$(1)_RESULTS)/eco_1_repair.odb \
	  $$(R13_$(1)_RUN) RUN_LOG_NAME_STEM=eco_2_route > $$(R13_$(1)_STAGES)/route.log 2>&1 \
	  || (grep -E "ERROR|Error" $$(R13_$(1)_STAGES)/route.log; false)
	grep -E "^eco:|Number of violations" $$(R13_$(1)_STAGES)/route.log | tail -3

# fill, then the flow's own final report and GDS merge on the filled layout
do-r13-$(1)-final:
	rm -f $$(R13_$(1)_RESULTS)/6_*
	ECO_STEP=fill ECO_INPUT=$$(R13_$(1)_RESULTS)/eco_2_route.odb \
	  $$(R13_$(1)_RUN) RUN_LOG_NAME_STEM=eco_3_fill > $$(R13_$(1)_STAGES)/fill.log 2>&1 \
	  || (grep -E "ERROR|Error" $$(R13_$(1)_STAGES)/fill.log; false)
	$$(R13_$(1)_ORFS) do-6_report do-gds > $$(R13_$(1)_STAGES)/final.log 2>&1 \
	  || (grep -E "ERROR|Error" $$(R13_$(1)_STAGES)/final.log; false)
	cp $$(R13_$(1)_RESULTS)/6_final.def $$(R13_$(1)_STAGES)/6_final.def
	cp $$(R13_$(1)_RESULTS)/6_final.gds $$(R13_$(1)_STAGES)/6_final.gds
	cp $$(R13_$(1)_RESULTS)/6_final.v $$(R13_$(1)_STAGES)/6_final.v
endef

$(eval $(call R13_ECO_ROUND,eco,$(R13_BUILD),r13-final))
$(eval $(call R13_ECO_ROUND,eco2,$(R13_BUILD)/eco,r13-eco))

# the signed-off layout: the second round's
R13_ECO_BUILD = $(R13_eco2_BUILD)
R13_ECO_STAGES = $(R13_eco2_STAGES)
R13_ECO_RESULTS = $(R13_eco2_RESULTS)

# The project's own checks on release 1.3's final layout. Its mutant proofs
# are those of the sign-off's survivors on release 1.3's RTL.
R13_MUTANT_PATCHES = $(sort $(wildcard tests/cases/mutants_r13/*.patch))
R13_SIGNOFF_CONFIG = signoff/cangw_r13.toml
R13_SIGNOFF_OUT = $(R13_BUILD)/signoff
R13_CHECKS = $(filter-out mutant-proofs,$(OWN_CHECKS))
.PHONY: r13-checks r13-signoff r13-views r13-check-views r13-drc-full r13-tile-power

# The checks, the sign-off and the views read the ECO's layout. The check
# of insertion delay reads the parasitics of the last sign-off run.
R13_SIGNED_FLOW = $(R13_FLOW) FLOW_BUILD=$(R13_ECO_BUILD)

r13-checks: r13-eco2
	@status=0; \
	for check in $(R13_CHECKS); do \
	  $(R13_SIGNED_FLOW) SIGNOFF_CONFIG=$(R13_SIGNOFF_CONFIG) INSERTION_PARASITICS=$(R13_SIGNOFF_OUT) $$check \
	    || { echo "$$check: FAIL"; status=1; }; \
	done; \
	exit $$status

# The sign-off run, then the own checks on its parasitics, the worst-case
# runs, the re-sort testbench, the mutant proofs and the unit proofs, and the
# droop estimate on the sign-off's power run.
r13-signoff: r13-eco2
	@status=0; \
	signoff run $(R13_SIGNOFF_CONFIG) -D build=$(R13_BUILD) -D layout=$(R13_ECO_BUILD) --out $(R13_SIGNOFF_OUT) -j $(FLOW_THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -f Makefile r13-checks || status=1; \
	$(MAKE) --no-print-directory -f flow/flow.mk FLOW_BUILD=$(R13_BUILD) MUTANT_RTL=$(R13_SOURCE)/rtl \
	  MUTANT_PATCHES="$(R13_MUTANT_PATCHES)" DESIGN_RTL="$(R13_RTL)" mutant-proofs || status=1; \
	$(MAKE) --no-print-directory -f Makefile r13-worst-case || status=1; \
	$(MAKE) --no-print-directory -f Makefile r13-sort-latency || status=1; \
	$(MAKE) --no-print-directory -f Makefile r13-equivalence-released || status=1; \
	$(R13_SIGNED_FLOW) SIGNOFF_OUT=$(R13_SIGNOFF_OUT) DROOP_DIR=$(R13_BUILD)/droop check-droop || status=1; \
	$(R13_SIGNED_FLOW) SIGNOFF_OUT=$(R13_SIGNOFF_OUT) DROOP_DIR=$(R13_BUILD)/droop tile-power || status=1; \
	exit $$status

# what draws the charge of each tile, on the final layout and the power run
# of the last r13-signoff
r13-tile-power:
	$(R13_SIGNED_FLOW) SIGNOFF_OUT=$(R13_SIGNOFF_OUT) DROOP_DIR=$(R13_BUILD)/droop tile-power

# hand-off views of release 1.3, read back against its sign-off run
r13-views: r13-eco2
	$(R13_SIGNED_FLOW) -o final SIGNOFF_CONFIG=$(R13_SIGNOFF_CONFIG) SIGNOFF_OUT=$(R13_SIGNOFF_OUT) views

r13-check-views:
	$(R13_SIGNED_FLOW) -o final SIGNOFF_CONFIG=$(R13_SIGNOFF_CONFIG) SIGNOFF_OUT=$(R13_SIGNOFF_OUT) check-views

# the kit's full deck, extra rules included, on release 1.3's final layout
R13_DRC_FULL_OUT = $(R13_BUILD)/signoff_drc_full
r13-drc-full: r13-eco2
	sed -e 's/^extra_rules = false/extra_rules = true/' -e 's/^design = /patience = 4\ndesign = /' \
	  $(R13_SIGNOFF_CONFIG) > $(R13_BUILD)/cangw_r13_drc_full.toml
	grep -q "^extra_rules = true" $(R13_BUILD)/cangw_r13_drc_full.toml
	signoff run $(R13_BUILD)/cangw_r13_drc_full.toml -D build=$(R13_BUILD) -D layout=$(R13_ECO_BUILD) --only drc --out $(R13_DRC_FULL_OUT) -j $(FLOW_THREADS)

# spare islands, their gates and the decap cells over the final layout
.PHONY: r13-picture
r13-picture: r13-eco2
	mkdir -p runs
	$(PICTURE) --def $(R13_ECO_STAGES)/6_final.def --spares runs/r13_spares.png

# the timing of the new gates' enables, a report beside the sign-off's timing
.PHONY: r13-gate-slack
r13-gate-slack:
	CHECK_DB=$(R13_ECO_RESULTS)/6_final.odb CANGW_ROOT=$(CURDIR) \
	  $(LAYOUT) -threads $(R13_THREADS) scripts/gate_enable_slack.tcl | grep "^gate enable"
