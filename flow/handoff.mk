# Hand-off views of the final layout
HANDOFF_DIR = $(FLOW_BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
FINAL_DB = $(ORFS_RESULTS)/6_final.odb
HANDOFF_MODES = func sleep shift

# The flow's extraction rules hold the nominal wires alone. The views scale
# them to the corners by the spread of the kit's own maximum and minimum
# extraction rules, which on this layout give 11% more and 11% less
# resistance and capacitance than its nominal rules.
EXTRACTION_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
RC_SCALE_slow = 1.11
RC_SCALE_fast = 0.89

TIMER = $(LAYOUT)

.PHONY: handoff check-handoff abstract-picture

handoff: final
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_WORK)
	cp $(FINAL_GDS) $(HANDOFF_DIR)/cangw.gds
	cp flow/cangw.upf $(HANDOFF_DIR)/cangw.upf
	HANDOFF_DB=$(FINAL_DB) HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(LAYOUT) flow/handoff_layout.tcl > $(HANDOFF_WORK)/layout.log 2>&1 || (tail -20 $(HANDOFF_WORK)/layout.log; false)
	@echo "parasitics from $(notdir $(EXTRACTION_RULES))"
	@HANDOFF_DB=$(FINAL_DB) HANDOFF_RULES=$(EXTRACTION_RULES) HANDOFF_SPEF=$(HANDOFF_WORK)/cangw_nominal.spef \
	  $(LAYOUT) -threads $(FLOW_THREADS) flow/handoff_spef.tcl > $(HANDOFF_WORK)/spef.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/spef.log; exit 1; }
	python3 flow/scale_spef.py $(HANDOFF_WORK)/cangw_nominal.spef $(HANDOFF_DIR)/cangw_slow.spef $(RC_SCALE_slow)
	python3 flow/scale_spef.py $(HANDOFF_WORK)/cangw_nominal.spef $(HANDOFF_DIR)/cangw_fast.spef $(RC_SCALE_fast)
	rm $(HANDOFF_WORK)/cangw_nominal.spef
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
	ls -l $(HANDOFF_DIR)

# the views read back: abstract against the layout and the supply sources,
# timing models and constraints by the timer against the final netlist
check-handoff:
	@python3 scripts/check_handoff.py $(HANDOFF_DIR) $(FINAL_DEF) $(SIGNOFF_CONFIG) "$(TIMER)" \
	  > $(FLOW_BUILD)/handoff_check.log 2>&1; \
	status=$$?; cat $(FLOW_BUILD)/handoff_check.log; \
	[ $$status -eq 0 ] && tail -1 $(FLOW_BUILD)/handoff_check.log | grep -q "handoff views: PASS"

# picture of the abstract for the integration notes
PYTHON_EXE ?= python3
abstract-picture:
	$(PYTHON_EXE) scripts/abstract_picture.py $(HANDOFF_DIR)/cangw.lef doc/abstract.png
