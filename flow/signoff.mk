# The project's own checks on the final layout, and the sign-off run
CHECK_DIR = $(FLOW_BUILD)/checks
SIGNOFF_CONFIG ?= signoff/cangw.toml
SIGNOFF_OUT = $(FLOW_BUILD)/signoff
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=
MACRO_MASTERS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
NETLIST_MODELS = $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v \
	$(foreach macro,$(MACRO_MASTERS),$(SRAM_MODELS)/$(macro).v) \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
# register groups that stay on a free clock, with their reasons
FREE_CLOCK_LIST ?= scripts/free_clock_registers.txt
OWN_CHECKS = check-clock-gating mutant-proofs check-scan check-reset check-sleep-wake check-insertion check-domains check-tm2 check-antenna-diodes check-taps

.PHONY: release-1.0-signoff own-checks mutant-proofs release-1.0-drc-full routed-picture $(OWN_CHECKS)

# Each check reads the final layout as it stands and prints its verdict last.
# The whole list runs before sign-off, and the target fails if any of them did.
release-1.0-signoff: final
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f flow/flow.mk $$check || { echo "$$check: FAIL"; status=1; }; \
	done; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(FLOW_BUILD) --out $(SIGNOFF_OUT) -j $(FLOW_THREADS) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

own-checks: final
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f flow/flow.mk $$check || { echo "$$check: FAIL"; status=1; }; \
	done; \
	exit $$status

# scan shift through every chain of the final netlist
check-scan:
	@mkdir -p $(CHECK_DIR)
	@switched=$$(awk '$$1 ~ /^sg13g2_sdf/ && $$2 !~ /^\\?u_aon\./ {count++} END {print count + 0}' $(FINAL_NETLIST)); \
	always_on=$$(awk '$$1 ~ /^sg13g2_sdf/ && $$2 ~ /^\\?u_aon\./ {count++} END {print count + 0}' $(FINAL_NETLIST)); \
	$(SIMULATE) scan_shift_tb scripts/scan_shift_tb.sv $(FINAL_NETLIST) $(NETLIST_MODELS) \
	  +switched_flops=$$switched +aon_flops=$$always_on > $(CHECK_DIR)/scan_shift.log 2>&1; \
	status=$$?; grep -E "^(scan|FAIL)" $(CHECK_DIR)/scan_shift.log; \
	[ $$status -eq 0 ] && grep -q "scan shift: PASS" $(CHECK_DIR)/scan_shift.log

# registers behind a clock gate, by unit, the reason for each group on a free
# clock, and each gate's place among its registers
check-clock-gating:
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/check_clock_gating.py $(FINAL_NETLIST) $(FREE_CLOCK_LIST) > $(CHECK_DIR)/clock_gating.log 2>&1; \
	status=$$?; grep -E "^(all|clock gates|FAIL|figures|clock gating)" $(CHECK_DIR)/clock_gating.log | tail -40; \
	[ $$status -eq 0 ] && grep -q "clock gating: PASS" $(CHECK_DIR)/clock_gating.log
	@python3 scripts/check_gate_placement.py $(FINAL_DEF) $(FINAL_NETLIST) > $(CHECK_DIR)/gate_placement.log 2>&1; \
	status=$$?; cat $(CHECK_DIR)/gate_placement.log; \
	[ $$status -eq 0 ] && grep -q "gate placement: PASS" $(CHECK_DIR)/gate_placement.log

# Mutants that the sign-off's own analysis leaves undecided on this design,
# each proved equal to the RTL: the mutated RTL is synthesized and compared
# with the unchanged RTL, scan outputs included. A patch may name a unit to
# prove alone, with its clocks and resets, in lines ahead of the diff, and a
# mutant of a clock gate's enable the gates taken as enables.
MUTANT_PATCHES ?= $(sort $(wildcard tests/cases/mutants/*.patch))
MUTANT_RTL ?= rtl
MUTANT_DIR = $(FLOW_BUILD)/mutant_proofs
mutant-proofs:
	@status=0; \
	for patch in $(MUTANT_PATCHES); do \
	  name=$$(basename $$patch .patch); dir=$(MUTANT_DIR)/$$name; \
	  rm -rf $$dir && mkdir -p $$dir/rtl && cp $(MUTANT_RTL)/*.sv $$dir/rtl/; \
	  if ! patch -s -d $$dir -p1 < $$patch; then echo "mutant $$name: FAIL, the patch does not apply"; status=1; continue; fi; \
	  top=$$(sed -n 's/^top: //p' $$patch); clocks=$$(sed -n 's/^clocks: //p' $$patch); resets=$$(sed -n 's/^resets: //p' $$patch); \
	  gates=$$(sed -n 's/^gates: //p' $$patch); \
	  SYNTH_TOP=$${top:-cangw} $(SYNTHESIS) $$dir/synth $(FLOW_SDC) $(addprefix $$dir/rtl/,$(notdir $(DESIGN_RTL))) > $$dir/synth.log 2>&1 \
	    || { echo "mutant $$name: FAIL, synthesis stopped"; status=1; continue; }; \
	  EQUIVALENCE_REMOVE= EQUIVALENCE_TOP=$${top:-cangw} EQUIVALENCE_CLOCKS="$$clocks" EQUIVALENCE_RESETS="$$resets" EQUIVALENCE_BUDGET=900 \
	    EQUIVALENCE_CLOCK_GATES="$$gates" $(EQUIVALENCE) $$dir/proof $$dir/synth/cangw.v $$dir/synth/stages $(DESIGN_RTL) > $$dir/proof.log 2>&1; \
	  result=$$?; \
	  if [ $$result -eq 0 ]; then echo "mutant $$name: equal to the RTL"; \
	  else echo "mutant $$name: FAIL, not proved equal (exit $$result), see $$dir/proof.log"; status=1; fi; \
	done; \
	[ -n "$(MUTANT_PATCHES)" ] || { echo "mutant proofs: FAIL, no patch"; status=1; }; \
	if [ $$status -eq 0 ]; then echo "mutant proofs: PASS"; else echo "mutant proofs: FAIL"; fi; \
	exit $$status

# four-state run from reset: no control output unknown
check-reset:
	@mkdir -p $(CHECK_DIR)
	@$(SIMULATE) reset_known_tb scripts/reset_known_tb.sv $(FINAL_NETLIST) $(NETLIST_MODELS) > $(CHECK_DIR)/reset_known.log 2>&1; \
	status=$$?; grep -E "^(reset|four-state|FAIL)" $(CHECK_DIR)/reset_known.log | head -20; \
	[ $$status -eq 0 ] && grep -q "four-state reset: PASS" $(CHECK_DIR)/reset_known.log

# sleep and wake through the selective wake on channels 0 and 1, the switched domain
# unknown while its supply is off
SLEEP_WAKE_BENCH = model/cangw_model_frame.sv model/cangw_model.sv tb/cangw_tb_pkg.sv tb/can_line.sv \
	tb/host_source.sv tb/host_sink.sv tb/ring_master.sv scripts/sleep_wake_tb.sv

check-sleep-wake:
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/sleep_wake_domains.py $(FINAL_NETLIST) $(CHECK_DIR)/sleep_wake_netlist.v \
	  $(CHECK_DIR)/sleep_wake_domains.sv $(NETLIST_MODELS) > $(CHECK_DIR)/sleep_wake_domains.log 2>&1; \
	status=$$?; domains=$$status; cat $(CHECK_DIR)/sleep_wake_domains.log; \
	for channel in 0 1; do \
	  [ $$domains -eq 0 ] || break; \
	  log=$(CHECK_DIR)/sleep_wake_$$channel.log; \
	  $(SIMULATE) sleep_wake_tb $(SLEEP_WAKE_BENCH) $(CHECK_DIR)/sleep_wake_domains.sv \
	    $(CHECK_DIR)/sleep_wake_netlist.v $(NETLIST_MODELS) +wake_channel=$$channel > $$log 2>&1 || status=1; \
	  grep -E "FAIL|^sleep-wake: [0-9]" $$log | head -20; \
	  grep -q "^sleep-wake: PASS" $$log || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "sleep-wake: PASS"; else echo "sleep-wake: FAIL"; exit 1; fi

# clk insertion delay at every register and macro clock pin, each mode and corner
# With INSERTION_PARASITICS, the folder of a sign-off run, each corner reads
# the sign-off's own extraction of the layout.
INSERTION_PARASITICS ?=
INSERTION_SPEF_slow = $(if $(INSERTION_PARASITICS),$(INSERTION_PARASITICS)/parasitics/slow_1p08V_125C.spef)
INSERTION_SPEF_fast = $(if $(INSERTION_PARASITICS),$(INSERTION_PARASITICS)/parasitics/fast_1p32V_m40C.spef)

check-insertion:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	for spef in $(INSERTION_SPEF_slow) $(INSERTION_SPEF_fast); do \
	  test -s $$spef || { echo "FAIL: no sign-off parasitics $$spef"; exit 1; }; \
	done; \
	for sdc in $(MODE_SDC); do \
	  for corner in slow fast; do \
	    log=$(CHECK_DIR)/insertion_$$(basename $$sdc .sdc)_$$corner.log; \
	    spef=$$([ $$corner = slow ] && echo "$(INSERTION_SPEF_slow)" || echo "$(INSERTION_SPEF_fast)"); \
	    CHECK_DEF=$(FINAL_DEF) CHECK_SDC=$$sdc CHECK_CORNER=$$corner CHECK_DIR=$(CHECK_DIR) CHECK_SPEF=$$spef \
	      $(LAYOUT) -threads $(FLOW_THREADS) scripts/check_insertion.tcl > $$log 2>&1 || status=1; \
	    grep -E "^(insertion|FAIL)" $$log; \
	    grep -q "insertion delay: PASS" $$log || status=1; \
	  done; \
	done; \
	exit $$status

# cells by domain and supply, and the trees that reach the strip
check-domains:
	@mkdir -p $(CHECK_DIR)
	@CHECK_DEF=$(FINAL_DEF) $(LAYOUT) scripts/check_domains.tcl > $(CHECK_DIR)/domains.log 2>&1; \
	status=$$?; grep -E "^(domain|cells|FAIL)" $(CHECK_DIR)/domains.log; \
	[ $$status -eq 0 ] && grep -q "domain placement: PASS" $(CHECK_DIR)/domains.log

# TopMetal2 spacing of wide lines in the GDS
check-tm2:
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/check_tm2.py $(FINAL_GDS) $(CHECK_DIR)/tm2_places.txt > $(CHECK_DIR)/tm2.log 2>&1; \
	status=$$?; cat $(CHECK_DIR)/tm2.log; \
	[ $$status -eq 0 ] && grep -q "TM2.bR: PASS" $(CHECK_DIR)/tm2.log

# antenna diodes on nets that can be high in sleep
check-antenna-diodes:
	@mkdir -p $(CHECK_DIR)
	@CHECK_DEF=$(FINAL_DEF) $(LAYOUT) scripts/check_antenna_diodes.tcl > $(CHECK_DIR)/antenna_diodes.log 2>&1; \
	status=$$?; grep -E "^(antenna|FAIL)" $(CHECK_DIR)/antenna_diodes.log; \
	[ $$status -eq 0 ] && grep -q "antenna diodes: PASS" $(CHECK_DIR)/antenna_diodes.log

# sign-off's supply feed points at the tap pins of the layout
check-taps:
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/check_taps.py $(FINAL_DEF) $(SIGNOFF_CONFIG) > $(CHECK_DIR)/taps.log 2>&1; \
	status=$$?; cat $(CHECK_DIR)/taps.log; \
	[ $$status -eq 0 ] && grep -q "taps: PASS" $(CHECK_DIR)/taps.log

# The kit's full deck, extra rules included, on the final layout. With more
# than two threads the sign-off command splits the extra rules into parts that
# run side by side, four at a time on a die of this size. It still takes hours,
# so it stays out of the sign-off run.
DRC_FULL_OUT = $(FLOW_BUILD)/signoff_drc_full
release-1.0-drc-full: final
	@mkdir -p $(FLOW_BUILD)
	sed -e 's/^extra_rules = false/extra_rules = true/' -e 's/^design = /name = "cangw"\npatience = 4\ndesign = /' \
	  $(SIGNOFF_CONFIG) > $(FLOW_BUILD)/cangw_drc_full.toml
	grep -q "^extra_rules = true" $(FLOW_BUILD)/cangw_drc_full.toml
	signoff run $(FLOW_BUILD)/cangw_drc_full.toml -D build=$(FLOW_BUILD) --only drc --out $(DRC_FULL_OUT) -j $(FLOW_THREADS)

routed-picture: final
	mkdir -p runs
	$(PICTURE) --def $(FINAL_DEF) --units runs/layout_small.png --routed runs/routed_small.png

# drop map of each rail from a sign-off run's ir folder (IR_RUN is the folder given to --out)
.PHONY: ir-maps
IR_RUN ?= $(SIGNOFF_OUT)
IR_NETS = VDD_SW VDD_AON VSS
ir-maps:
	@test -d $(IR_RUN)/ir || { echo "ir-maps: no ir folder in $(IR_RUN)"; exit 1; }
	python3 scripts/ir_map.py --ir $(IR_RUN)/ir --config $(SIGNOFF_CONFIG) --out runs \
	  $(if $(wildcard $(IR_RUN)/layout/final.def),--def $(IR_RUN)/layout/final.def) $(IR_NETS)
