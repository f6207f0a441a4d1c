# Release 1.4: release 1.3's design with the faults of its register ring
# access, fault confinement and transmitter delay compensation mended, from
# the released RTL with the patches of releases 1.1 to 1.4 applied to a
# copy, laid out again in a build folder of its own with release 1.3's
# stages, pins and outline.
R14_BUILD = build/r14
R14_SOURCE = $(R14_BUILD)/src
R14_PATCHES = eco/eco1.patch eco/r12.patch eco/r13.patch eco/r14.patch
R14_RTL = $(patsubst rtl/%,$(R14_SOURCE)/rtl/%,$(DESIGN_RTL))
R14_THREADS = 4
R14_FLOW = $(MAKE) --no-print-directory -f flow/flow.mk FLOW_BUILD=$(R14_BUILD) FLOW_CONFIG=flow/r14_config.mk FLOW_THREADS=$(R14_THREADS) \
	FLOW_SETTINGS="flow/config.mk flow/r12_config.mk flow/r13_config.mk flow/r14_config.mk" \
	PLACE_SCRIPTS="flow/r13_place.tcl flow/r13_spares.tcl flow/r13_regions.tcl flow/r12_pins.tcl $(R12_RELEASED_PINS)" \
	ROUTE_SCRIPTS=flow/decap.tcl FINAL_SCRIPTS=flow/r12_fill.tcl DESIGN_RTL="$(R14_RTL)" \
	FREE_CLOCK_LIST=scripts/r13_free_clock_registers.txt SPARE_ARGS=--island-gates

.PHONY: r14-source r14-synth r14-floorplan r14-place r14-cts r14-grt r14-route r14-final
.PHONY: r14-check-placed r14-check-placed-bad-input r14-equivalence-placed r14-early

# The copy is replaced only when its content changes, since other runs may
# be reading it.
r14-source:
	@rm -rf $(R14_SOURCE).new && mkdir -p $(R14_SOURCE).new
	@cp -r rtl tb model $(R14_SOURCE).new/
	@for patch in $(R14_PATCHES); do \
	  patch -s -d $(R14_SOURCE).new -p1 < $$patch || { echo "r14: $$patch does not apply"; exit 1; }; \
	done
	@if diff -rq $(R14_SOURCE).new $(R14_SOURCE) > /dev/null 2>&1; then \
	  rm -rf $(R14_SOURCE).new; \
	else \
	  rm -rf $(R14_SOURCE) && mv $(R14_SOURCE).new $(R14_SOURCE); \
	fi
	@echo "r14: $(R14_PATCHES) applied to a copy in $(R14_SOURCE)"

r14-synth r14-floorplan: r14-source
	$(R14_FLOW) $(patsubst r14-%,%,$@)

r14-place r14-cts r14-grt r14-route r14-final: r14-source r12-released-pins
	$(R14_FLOW) $(patsubst r14-%,%,$@)

r14-check-placed r14-check-placed-bad-input r14-equivalence-placed: r14-source r12-released-pins
	$(R14_FLOW) $(patsubst r14-%,%,$@)

r14-early: r14-place
	signoff run signoff/cangw_r14.toml --early $(R14_BUILD)/stages/3_place.def

# the testbench, the re-sort testbench and the worst-case runs of frame ends
# on release 1.4's sources
.PHONY: r14-sort-latency r14-worst-case
r14-sort-latency: r14-source
	$(MAKE) --no-print-directory -f Makefile sort-latency SORT_BUILD=$(R14_BUILD)/sort \
	  SORT_SOURCES="$(patsubst rtl/%,$(R14_SOURCE)/rtl/%,$(SORT_SOURCES))"

r14-worst-case:
	$(MAKE) --no-print-directory -f Makefile worst-case R12_WORST=$(R14_BUILD)/worst \
	  R12_WORST_PATCHES="eco/eco1.patch eco/r12.patch eco/r12_worst.patch eco/r13.patch eco/r14.patch"

# The ring handshake against the crossing's bound: the testbench's check
# that neither side of the register ring takes access fields or read data
# that changed within 7.5 ns, in the runs that reset either domain during
# accesses. The check reaches into the design, so the sign-off's testbench
# runs leave it out.
R14_BENCH = $(addprefix $(R14_SOURCE)/,model/cangw_model_frame.sv model/cangw_model.sv \
	tb/cangw_tb_pkg.sv tb/can_line.sv tb/host_source.sv tb/host_sink.sv tb/ring_master.sv tb/cangw_tb.sv)
R14_CROSSING_TESTS = ring_resets resets
R14_CROSSING_RTL = $(R14_RTL)
R14_CROSSING_OUT = $(R14_BUILD)/crossing

.PHONY: r14-ring-crossing r14-ring-crossing-bad-input
r14-ring-crossing: r14-source
	@mkdir -p $(R14_CROSSING_OUT)
	@status=0; \
	for test in $(R14_CROSSING_TESTS); do \
	  log=$(R14_CROSSING_OUT)/$$test.log; \
	  timeout 600 $(SIMULATE_RTL) cangw_tb --timescale 1ns/1ps +incdir+$(R14_SOURCE)/tb +define+RING_CROSSING_CHECK \
	    $(R14_CROSSING_RTL) $(NETLIST_MODELS) $(R14_BENCH) +test=$$test +period_ns=7.5 > $$log 2>&1 || status=1; \
	  grep -m 3 "FAIL" $$log; \
	  if [ $$test = ring_resets ]; then \
	    grep -E "^ring crossing: [0-9]+ switched-side" $$log || { echo "ring crossing: no count in $$log"; status=1; }; \
	    grep -qE "take edges checked, 0 with changing values" $$log || status=1; \
	  fi; \
	  echo "ring crossing: $$test $$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)"; \
	  [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" = "BENCH PASS" ] || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "ring crossing: PASS"; else echo "ring crossing: FAIL"; exit 1; fi

# the same check on release 1.3's RTL, whose handshake it must fail
r14-ring-crossing-bad-input: r13-source r14-source
	@if $(MAKE) --no-print-directory -f Makefile r14-ring-crossing R14_CROSSING_TESTS=ring_resets \
	  R14_CROSSING_RTL="$(R13_RTL)" R14_CROSSING_OUT=$(R14_BUILD)/crossing_bad_input; then \
	  echo "ring crossing, bad input: FAIL, release 1.3's handshake passed"; exit 1; \
	else \
	  echo "ring crossing, bad input: PASS, release 1.3's handshake fails the check"; \
	fi

# Timing ECO on the routed layout. The sign-off's extraction reads a few
# paths and nets worse than the routed repair's own, so the sign-off's
# parasitics of the routed layout are taken first, and the ECO repairs on
# them. A round cannot see the wires of the nets that it changes or whose
# cells it moves until they are routed, so a second round repairs the first
# one's result on its own sign-off parasitics. Each round's build folder
# holds its layout: stages/6_final.* and the flow's database, as a stage's
# results; the second round's is the signed-off layout. Each step reruns
# only when the content of its inputs changes.
R14_ECO_INPUTS = flow/r13_eco.tcl flow/config.mk flow/r12_config.mk flow/r13_config.mk flow/r14_config.mk flow/r14_eco_config.mk \
	flow/domains.tcl flow/eco.tcl flow/fastroute.tcl flow/r12_fill.tcl flow/r13_fill.tcl flow/fill.tcl $(CONSTRAINTS)

# one round: $(1) its name, $(2) the build folder of its input layout,
# $(3) the target that makes that layout
define R14_ECO_ROUND
R14_$(1)_BUILD = $$(R14_BUILD)/$(1)
R14_$(1)_STAGES = $$(R14_$(1)_BUILD)/stages
R14_$(1)_WORK = $$(abspath $$(R14_$(1)_BUILD)/orfs)
R14_$(1)_RESULTS = $$(R14_$(1)_WORK)/results/ihp-sg13g2/cangw/base
R14_$(1)_INPUT_DB = $$(abspath $(2))/orfs/results/ihp-sg13g2/cangw/base/6_final.odb
R14_$(1)_PARASITICS = $$(R14_BUILD)/$(1)_parasitics
R14_$(1)_SPEF = slow $$(abspath $$(R14_$(1)_PARASITICS))/parasitics/slow_1p08V_125C.spef \
	fast $$(abspath $$(R14_$(1)_PARASITICS))/parasitics/fast_1p32V_m40C.spef
R14_$(1)_ORFS = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile DESIGN_CONFIG=$$(abspath flow/r14_eco_config.mk) \
	WORK_HOME=$$(R14_$(1)_WORK) OPENROAD_EXE=$$(LAYOUT_EXE) NUM_CORES=$$(R14_THREADS)
R14_$(1)_RUN = $$(R14_$(1)_ORFS) run RUN_SCRIPT=$$(abspath flow/r13_eco.tcl)

.PHONY: r14-$(1) r14-$(1)-parasitics r14-$(1)-repair r14-$(1)-route
.PHONY: do-r14-$(1)-parasitics do-r14-$(1)-repair do-r14-$(1)-route do-r14-$(1)-final

r14-$(1)-parasitics: $(3)
	$$(call eco_if_changed,$$(R14_$(1)_STAGES)/parasitics.hash,$(2)/stages/6_final.def $(2)/stages/6_final.gds $$(R14_SIGNOFF_CONFIG),do-r14-$(1)-parasitics)

r14-$(1)-repair: r14-$(1)-parasitics
	$$(call eco_if_changed,$$(R14_$(1)_STAGES)/repair.hash,$$(R14_$(1)_INPUT_DB) $$(filter-out slow fast,$$(R14_$(1)_SPEF)) $$(R14_ECO_INPUTS),do-r14-$(1)-repair)

r14-$(1)-route: r14-$(1)-repair
	$$(call eco_if_changed,$$(R14_$(1)_STAGES)/route.hash,$$(R14_$(1)_RESULTS)/eco_1_repair.odb $$(R14_ECO_INPUTS),do-r14-$(1)-route)

r14-$(1): r14-$(1)-route
	$$(call eco_if_changed,$$(R14_$(1)_STAGES)/final.hash,$$(R14_$(1)_RESULTS)/eco_2_route.odb $$(R14_ECO_INPUTS),do-r14-$(1)-final)

# the sign-off's extraction of the input layout, at each corner
do-r14-$(1)-parasitics:
	rm -f $$(R14_$(1)_STAGES)/repair.hash $$(R14_$(1)_STAGES)/route.hash $$(R14_$(1)_STAGES)/final.hash
	mkdir -p $$(R14_$(1)_STAGES)
	signoff run $$(R14_SIGNOFF_CONFIG) -D build=$$(R14_BUILD) -D layout=$(2) --only parasitics \
	  --out $$(R14_$(1)_PARASITICS) -j $$(R14_THREADS) > $$(R14_$(1)_STAGES)/parasitics.log 2>&1 || true
	tail -3 $$(R14_$(1)_STAGES)/parasitics.log
	for spef in $$(filter-out slow fast,$$(R14_$(1)_SPEF)); do \
	  test -s $$$$spef || { echo "r14 $(1): the sign-off wrote no $$$$spef"; exit 1; }; \
	done

# repair on the sign-off's parasitics, legalization and incremental global route
do-r14-$(1)-repair:
	rm -f $$(R14_$(1)_RESULTS)/eco_* $$(R14_$(1)_RESULTS)/6_* $$(R14_$(1)_STAGES)/route.hash $$(R14_$(1)_STAGES)/final.hash
	mkdir -p $$(R14_$(1)_RESULTS) $$(R14_$(1)_STAGES)
	ECO_STEP=repair ECO_INPUT=$$(R14_$(1)_INPUT_DB) ECO_SPEF="$$(R14_$(1)_SPEF)" \
	  $$(R14_$(1)_RUN) RUN_LOG_NAME_STEM=eco_1_repair > $$(R14_$(1)_STAGES)/repair.log 2>&1 \
	  || (grep -E "ERROR|Error|eco:" $$(R14_$(1)_STAGES)/repair.log; false)
	grep "^eco:" $$(R14_$(1)_STAGES)/repair.log | grep -v "^eco: moved"

do-r14-$(1)-route:
	rm -f $$(R14_$(1)_RESULTS)/eco_2_* $$(R14_$(1)_RESULTS)/6_* $$(R14_$(1)_STAGES)/final.hash
	ECO_STEP=route ECO_INPUT=$$(R14_$(1)_RESULTS)/eco_1_repair.odb \
	  $$(R14_$(1)_RUN) RUN_LOG_NAME_STEM=eco_2_route > $$(R14_$(1)_STAGES)/route.log 2>&1 \
	  || (grep -E "ERROR|Error" $$(R14_$(1)_STAGES)/route.log; false)
	grep -E "^eco:|Number of violations" $$(R14_$(1)_STAGES)/route.log | tail -3

# fill, then the flow's own final report and GDS merge on the filled layout
do-r14-$(1)-final:
	rm -f $$(R14_$(1)_RESULTS)/6_*
	ECO_STEP=fill ECO_INPUT=$$(R14_$(1)_RESULTS)/eco_2_route.odb \
	  $$(R14_$(1)_RUN) RUN_LOG_NAME_STEM=eco_3_fill > $$(R14_$(1)_STAGES)/fill.log 2>&1 \
	  || (grep -E "ERROR|Error" $$(R14_$(1)_STAGES)/fill.log; false)
	$$(R14_$(1)_ORFS) do-6_report do-gds > $$(R14_$(1)_STAGES)/final.log 2>&1 \
	  || (grep -E "ERROR|Error" $$(R14_$(1)_STAGES)/final.log; false)
	cp $$(R14_$(1)_RESULTS)/6_final.def $$(R14_$(1)_STAGES)/6_final.def
	cp $$(R14_$(1)_RESULTS)/6_final.gds $$(R14_$(1)_STAGES)/6_final.gds
	cp $$(R14_$(1)_RESULTS)/6_final.v $$(R14_$(1)_STAGES)/6_final.v
endef

$(eval $(call R14_ECO_ROUND,eco,$(R14_BUILD),r14-final))
$(eval $(call R14_ECO_ROUND,eco2,$(R14_BUILD)/eco,r14-eco))

# the signed-off layout: the second round's
R14_ECO_BUILD = $(R14_eco2_BUILD)
R14_ECO_STAGES = $(R14_eco2_STAGES)
R14_ECO_RESULTS = $(R14_eco2_RESULTS)

# The project's own checks on release 1.4's final layout. Its mutant proofs
# are those of the sign-off's survivors on release 1.4's RTL.
R14_MUTANT_PATCHES = $(sort $(wildcard tests/cases/mutants_r13/*.patch))
R14_SIGNOFF_CONFIG = signoff/cangw_r14.toml
R14_SIGNOFF_OUT = $(R14_BUILD)/signoff
R14_CHECKS = $(filter-out mutant-proofs,$(OWN_CHECKS))
.PHONY: r14-checks r14-signoff r14-views r14-check-views r14-drc-full r14-tile-power

# The checks, the sign-off and the views read the ECO's layout. The check
# of insertion delay reads the parasitics of the last sign-off run.
R14_SIGNED_FLOW = $(R14_FLOW) FLOW_BUILD=$(R14_ECO_BUILD)

r14-checks: r14-eco2
	@status=0; \
	for check in $(R14_CHECKS); do \
	  $(R14_SIGNED_FLOW) SIGNOFF_CONFIG=$(R14_SIGNOFF_CONFIG) INSERTION_PARASITICS=$(R14_SIGNOFF_OUT) $$check \
	    || { echo "$$check: FAIL"; status=1; }; \
	done; \
	exit $$status

# The sign-off run, then the own checks on its parasitics, the worst-case
# runs, the re-sort testbench and the mutant proofs, and the droop estimate
# on the sign-off's power run.
r14-signoff: r14-eco2
	@status=0; \
	signoff run $(R14_SIGNOFF_CONFIG) -D build=$(R14_BUILD) -D layout=$(R14_ECO_BUILD) --out $(R14_SIGNOFF_OUT) -j $(FLOW_THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -f Makefile r14-checks || status=1; \
	$(MAKE) --no-print-directory -f flow/flow.mk FLOW_BUILD=$(R14_BUILD) MUTANT_RTL=$(R14_SOURCE)/rtl \
	  MUTANT_PATCHES="$(R14_MUTANT_PATCHES)" DESIGN_RTL="$(R14_RTL)" mutant-proofs || status=1; \
	$(MAKE) --no-print-directory -f Makefile r14-worst-case || status=1; \
	$(MAKE) --no-print-directory -f Makefile r14-sort-latency || status=1; \
	$(MAKE) --no-print-directory -f Makefile r14-ring-crossing || status=1; \
	$(R14_SIGNED_FLOW) SIGNOFF_OUT=$(R14_SIGNOFF_OUT) DROOP_DIR=$(R14_BUILD)/droop check-droop || status=1; \
	$(R14_SIGNED_FLOW) SIGNOFF_OUT=$(R14_SIGNOFF_OUT) DROOP_DIR=$(R14_BUILD)/droop tile-power || status=1; \
	exit $$status

# what draws the charge of each tile, on the final layout and the power run
# of the last r14-signoff
r14-tile-power:
	$(R14_SIGNED_FLOW) SIGNOFF_OUT=$(R14_SIGNOFF_OUT) DROOP_DIR=$(R14_BUILD)/droop tile-power

# hand-off views of release 1.4, read back against its sign-off run
r14-views: r14-eco2
	$(R14_SIGNED_FLOW) -o final SIGNOFF_CONFIG=$(R14_SIGNOFF_CONFIG) SIGNOFF_OUT=$(R14_SIGNOFF_OUT) views

r14-check-views:
	$(R14_SIGNED_FLOW) -o final SIGNOFF_CONFIG=$(R14_SIGNOFF_CONFIG) SIGNOFF_OUT=$(R14_SIGNOFF_OUT) check-views

# the kit's full deck, extra rules included, on release 1.4's final layout
R14_DRC_FULL_OUT = $(R14_BUILD)/signoff_drc_full
r14-drc-full: r14-eco2
	sed -e 's/^extra_rules = false/extra_rules = true/' -e 's/^design = /patience = 4\ndesign = /' \
	  $(R14_SIGNOFF_CONFIG) > $(R14_BUILD)/cangw_r14_drc_full.toml
	grep -q "^extra_rules = true" $(R14_BUILD)/cangw_r14_drc_full.toml
	signoff run $(R14_BUILD)/cangw_r14_drc_full.toml -D build=$(R14_BUILD) -D layout=$(R14_ECO_BUILD) --only drc --out $(R14_DRC_FULL_OUT) -j $(FLOW_THREADS)

# spare islands, their gates and the decap cells over the final layout
.PHONY: r14-picture
r14-picture: r14-eco2
	mkdir -p runs
	$(PICTURE) --def $(R14_ECO_STAGES)/6_final.def --spares runs/r14_spares.png

# the timing of the new gates' enables, a report beside the sign-off's timing
.PHONY: r14-gate-slack
r14-gate-slack:
	CHECK_DB=$(R14_ECO_RESULTS)/6_final.odb CANGW_ROOT=$(CURDIR) \
	  $(LAYOUT) -threads $(R14_THREADS) scripts/gate_enable_slack.tcl | grep "^gate enable"
