# Hand-off views of the final layout of the release in FLOW_BUILD
HANDOFF_DIR = $(FLOW_BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
FINAL_DB = $(ORFS_RESULTS)/6_final.odb
HANDOFF_MODES = func sleep shift

# --island-gates where each spare island has a clock gate and enable register
SPARE_ARGS ?=

# Parasitics are extracted by OpenROAD from the final DEF, once for each
# corner. The router's own extraction is a different engine, and the flow's
# database holds the estimate's via resistances, a tenth of the technology
# LEF's, so neither would match sign-off.
EXTRACTOR = openroad -no_init -no_splash -exit
EXTRACTION_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Sign-off's corners scale the nominal capacitance by 1.12 and 0.88 and keep
# the nominal resistance.
CAP_SCALE_slow = 1.12
CAP_SCALE_fast = 0.88
RES_SCALE = 1.0

define extract_corner
	@echo "parasitics at $(1) from $(notdir $(EXTRACTION_RULES))"
	@HANDOFF_DEF=$(FINAL_DEF) HANDOFF_RULES=$(EXTRACTION_RULES) HANDOFF_SPEF=$(HANDOFF_DIR)/cangw_$(1).spef \
	  HANDOFF_CAP_SCALE=$(CAP_SCALE_$(1)) HANDOFF_RES_SCALE=$(RES_SCALE) \
	  $(EXTRACTOR) -threads $(FLOW_THREADS) flow/handoff_spef.tcl > $(HANDOFF_WORK)/spef_$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/spef_$(1).log; exit 1; }
endef

TIMER = $(LAYOUT)

.PHONY: views check-views abstract-picture

views: final
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_WORK)
	cp $(FINAL_GDS) $(HANDOFF_DIR)/cangw.gds
	cp flow/cangw.upf $(HANDOFF_DIR)/cangw.upf
	HANDOFF_DB=$(FINAL_DB) HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(LAYOUT) flow/handoff_layout.tcl > $(HANDOFF_WORK)/layout.log 2>&1 || (tail -20 $(HANDOFF_WORK)/layout.log; false)
	$(call extract_corner,slow)
	$(call extract_corner,fast)
	@for mode in $(HANDOFF_MODES); do \
	  echo "constraints of $$mode"; \
	  HANDOFF_CORNER=slow HANDOFF_DB=$(FINAL_DB) HANDOFF_SPEF=$(HANDOFF_DIR)/cangw_slow.spef \
	  HANDOFF_MODE_SDC=constraints/$$mode.sdc HANDOFF_WRITE_SDC=$(HANDOFF_DIR)/cangw_$$mode.sdc \
	    $(LAYOUT) -threads $(FLOW_THREADS) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/sdc_$$mode.log; exit 1; }; \
	done
	@for corner in slow fast; do \
	  echo "timing model at $$corner"; \
	  HANDOFF_CORNER=$$corner HANDOFF_DB=$(FINAL_DB) HANDOFF_SPEF=$(HANDOFF_DIR)/cangw_$$corner.spef \
	  HANDOFF_SDC=$(HANDOFF_DIR)/cangw_func.sdc HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/model_$$corner.sdc \
	  HANDOFF_MODEL=$(HANDOFF_DIR)/cangw_$$corner.lib \
	    $(LAYOUT) -threads $(FLOW_THREADS) flow/handoff_model.tcl > $(HANDOFF_WORK)/model_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/model_$$corner.log; exit 1; }; \
	done
	@python3 scripts/spare_list.py $(SPARE_ARGS) --def $(FINAL_DEF) $(foreach lef,$(PICTURE_LEFS),--lef $(lef)) --out $(HANDOFF_DIR)/cangw_spares.csv \
	  > $(HANDOFF_WORK)/spares.log 2>&1 || { cat $(HANDOFF_WORK)/spares.log; exit 1; }
	@cat $(HANDOFF_WORK)/spares.log
	ls -l $(HANDOFF_DIR)

# the views read back: abstract and spare list against the layout and the
# supply sources, timing models and constraints by the timer against the final
# netlist, and each SPEF corner against the parasitics of the sign-off run in
# SIGNOFF_OUT
check-views:
	@python3 scripts/check_handoff.py $(SPARE_ARGS) $(HANDOFF_DIR) $(FINAL_DEF) $(SIGNOFF_CONFIG) "$(TIMER)" $(FINAL_DB) $(SIGNOFF_OUT) \
	  > $(FLOW_BUILD)/handoff_check.log 2>&1; \
	status=$$?; cat $(FLOW_BUILD)/handoff_check.log; \
	[ $$status -eq 0 ] && tail -1 $(FLOW_BUILD)/handoff_check.log | grep -q "handoff views: PASS"

# picture of the abstract for the integration notes
PYTHON_EXE ?= python3
abstract-picture:
	$(PYTHON_EXE) scripts/abstract_picture.py $(HANDOFF_DIR)/cangw.lef doc/abstract.png
