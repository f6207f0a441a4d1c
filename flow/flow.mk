include tools/tools.mk

FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 6
ifeq ($(origin DESIGN_RTL),undefined)
DESIGN_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || echo $(sort $(wildcard rtl/*.sv)))
endif
FLOW_SDC = constraints/layout.sdc
MODE_SDC = constraints/func.sdc constraints/sleep.sdc constraints/shift.sdc
CONSTRAINTS = $(sort $(wildcard constraints/*.sdc))

# A later release lays the design out with settings of its own on top of
# these, and names its own scripts as further inputs of each stage.
FLOW_CONFIG ?= flow/config.mk
FLOW_SETTINGS ?= flow/config.mk
PLACE_SCRIPTS ?=
ROUTE_SCRIPTS ?=
FINAL_SCRIPTS ?=

SYNTH_DIR = $(FLOW_BUILD)/synth
STAGE_DIR = $(FLOW_BUILD)/stages
ORFS_WORK = $(abspath $(FLOW_BUILD)/orfs)
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/cangw/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
	WORK_HOME=$(ORFS_WORK) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(FLOW_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR)/cangw.v) \
	-o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

FLOORPLAN_DEF = $(STAGE_DIR)/2_floorplan.def
PLACED_DEF = $(STAGE_DIR)/3_place.def
PLACED_NETLIST = $(STAGE_DIR)/3_place.v
CTS_DEF = $(STAGE_DIR)/4_cts.def
GRT_DEF = $(STAGE_DIR)/5_1_grt.def
ROUTED_DEF = $(STAGE_DIR)/5_route.def
FINAL_DEF = $(STAGE_DIR)/6_final.def
FINAL_GDS = $(STAGE_DIR)/6_final.gds
FINAL_NETLIST = $(STAGE_DIR)/6_final.v

# A stage reruns only when the content of its inputs changes. The hash of the
# inputs is kept beside the stage's results.
define run_if_changed
	@mkdir -p $(dir $(1)); \
	hash=$$(cat $(2) | sha256sum | cut -c1-64); \
	if [ "$$hash" = "$$(cat $(1) 2>/dev/null)" ]; then \
	  echo "$(notdir $(basename $(1))): inputs unchanged"; \
	else \
	  rm -f $(1); start=$$(date +%s); \
	  $(MAKE) --no-print-directory -f flow/flow.mk $(3) && \
	  echo "$$hash" > $(1) && echo "$(notdir $(basename $(1))): $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: synth floorplan place-stage place cts grt route final early equivalence-placed check-placed check-placed-bad-input placed-picture
.PHONY: do-synth do-floorplan do-place do-cts do-grt do-route do-final

synth:
	$(call run_if_changed,$(SYNTH_DIR)/synth.hash,$(DESIGN_RTL) tools/synth.tcl $(CONSTRAINTS),do-synth)

do-synth:
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(SYNTHESIS) $(SYNTH_DIR) $(FLOW_SDC) $(DESIGN_RTL) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; false)
	cat $(SYNTH_DIR)/results.txt

floorplan: synth
	$(call run_if_changed,$(STAGE_DIR)/floorplan.hash,$(SYNTH_DIR)/cangw.v $(CONSTRAINTS) $(FLOW_SETTINGS) flow/floorplan.tcl flow/scan.tcl flow/domains.tcl flow/pdn.tcl flow/taps.tcl flow/tracks.tcl flow/fastroute.tcl tools/tools.mk,do-floorplan)

do-floorplan:
	rm -f $(ORFS_RESULTS)/1_* $(ORFS_RESULTS)/2_* && mkdir -p $(ORFS_RESULTS) $(STAGE_DIR)
	cp $(SYNTH_DIR)/cangw.v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) floorplan > $(STAGE_DIR)/floorplan.log 2>&1 || (grep -E "ERROR|Error" $(STAGE_DIR)/floorplan.log; false)
	EXPORT_DB=$(ORFS_RESULTS)/2_floorplan.odb EXPORT_DEF=$(FLOORPLAN_DEF) $(LAYOUT) flow/export.tcl > /dev/null

# the stage alone, and the stage with the flow's checks on its result
place-stage: floorplan
	$(call run_if_changed,$(STAGE_DIR)/place.hash,$(FLOORPLAN_DEF) $(CONSTRAINTS) $(FLOW_SETTINGS) flow/pins.tcl flow/place.tcl flow/resize.tcl flow/scan.tcl flow/domains.tcl $(PLACE_SCRIPTS),do-place)

place: place-stage
	@for sdc in $(FLOW_SDC) $(MODE_SDC); do \
	  echo "checks with $$sdc"; \
	  CHECK_DB=$(ORFS_RESULTS)/3_place.odb CHECK_SDC=$$sdc $(LAYOUT) -threads $(FLOW_THREADS) flow/checks.tcl \
	    > $(STAGE_DIR)/checks_$$(basename $$sdc .sdc).log 2>&1 \
	    || { grep -E "^FAIL|Error" $(STAGE_DIR)/checks_$$(basename $$sdc .sdc).log | cut -c1-300 | head -40; exit 1; }; \
	  grep -E "^figures|^checks" $(STAGE_DIR)/checks_$$(basename $$sdc .sdc).log; \
	done

do-place:
	rm -f $(ORFS_RESULTS)/3_* $(ORFS_RESULTS)/3_place.*
	$(ORFS) place > $(STAGE_DIR)/place.log 2>&1 || (grep -E "ERROR|Error" $(STAGE_DIR)/place.log; false)
	EXPORT_DB=$(ORFS_RESULTS)/3_place.odb EXPORT_DEF=$(PLACED_DEF) EXPORT_NETLIST=$(PLACED_NETLIST) \
	  EXPORT_NETLIST_UNSCANNED=$(STAGE_DIR)/3_place_unscanned.v $(LAYOUT) flow/export.tcl > /dev/null

cts: place
	$(call run_if_changed,$(STAGE_DIR)/cts.hash,$(PLACED_DEF) $(CONSTRAINTS) $(FLOW_SETTINGS) flow/cts.tcl flow/domains.tcl,do-cts)

do-cts:
	rm -f $(ORFS_RESULTS)/4_*
	$(ORFS) cts > $(STAGE_DIR)/cts.log 2>&1 || (grep -E "ERROR|Error" $(STAGE_DIR)/cts.log; false)
	EXPORT_DB=$(ORFS_RESULTS)/4_cts.odb EXPORT_DEF=$(CTS_DEF) $(LAYOUT) flow/export.tcl > /dev/null

grt: cts
	$(call run_if_changed,$(STAGE_DIR)/grt.hash,$(CTS_DEF) $(CONSTRAINTS) $(FLOW_SETTINGS) flow/antennas.tcl flow/domains.tcl,do-grt)

do-grt:
	rm -f $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/route.guide
	$(ORFS) grt > $(STAGE_DIR)/grt.log 2>&1 || (grep -E "ERROR|Error" $(STAGE_DIR)/grt.log; false)
	EXPORT_DB=$(ORFS_RESULTS)/5_1_grt.odb EXPORT_DEF=$(GRT_DEF) $(LAYOUT) flow/export.tcl > /dev/null

route: grt
	$(call run_if_changed,$(STAGE_DIR)/route.hash,$(GRT_DEF) $(FLOW_SETTINGS) flow/antennas.tcl flow/domains.tcl flow/eco.tcl tools/routed_repair.tcl $(ROUTE_SCRIPTS),do-route)

do-route:
	rm -f $(ORFS_RESULTS)/5_2_* $(ORFS_RESULTS)/5_3_* $(ORFS_RESULTS)/5_route.*
	$(ORFS) route > $(STAGE_DIR)/route.log 2>&1 || (grep -E "ERROR|Error" $(STAGE_DIR)/route.log; false)
	EXPORT_DB=$(ORFS_RESULTS)/5_route.odb EXPORT_DEF=$(ROUTED_DEF) $(LAYOUT) flow/export.tcl > /dev/null

final: route
	$(call run_if_changed,$(STAGE_DIR)/final.hash,$(ROUTED_DEF) $(FLOW_SETTINGS) flow/fill.tcl flow/domains.tcl $(FINAL_SCRIPTS),do-final)

do-final:
	rm -f $(ORFS_RESULTS)/6_*
	$(ORFS) finish > $(STAGE_DIR)/final.log 2>&1 || (grep -E "ERROR|Error" $(STAGE_DIR)/final.log; false)
	cp $(ORFS_RESULTS)/6_final.def $(FINAL_DEF)
	cp $(ORFS_RESULTS)/6_final.gds $(FINAL_GDS)
	cp $(ORFS_RESULTS)/6_final.v $(FINAL_NETLIST)

early: place
	signoff run signoff/cangw.toml --early $(PLACED_DEF)

equivalence-placed: place
	$(EQUIVALENCE) $(FLOW_BUILD)/equivalence $(STAGE_DIR)/3_place_unscanned.v $(SYNTH_DIR)/stages $(DESIGN_RTL)

check-placed: place
	FLOW_CONFIG=flow/config.mk CHECK_DB=$(ORFS_RESULTS)/3_place.odb CHECK_SDC=$(FLOW_SDC) CHECK_SYNTH_AREA=$$(awk '$$1 == "area" {print $$2}' $(SYNTH_DIR)/results.txt) \
	  $(LAYOUT) -threads $(FLOW_THREADS) scripts/check_placed.tcl

# the same check on a copy of the placed database with one scan flop's
# enable cut from scan_en, which it must fail
check-placed-bad-input: place
	mkdir -p $(FLOW_BUILD)/bad_input
	CHECK_DB=$(ORFS_RESULTS)/3_place.odb BAD_DB=$(abspath $(FLOW_BUILD)/bad_input/3_place.odb) \
	  $(LAYOUT) scripts/check_placed_bad_input.tcl | grep "^bad input"
	if FLOW_CONFIG=flow/config.mk CHECK_DB=$(abspath $(FLOW_BUILD)/bad_input/3_place.odb) CHECK_SDC=$(FLOW_SDC) \
	  CHECK_SYNTH_AREA=$$(awk '$$1 == "area" {print $$2}' $(SYNTH_DIR)/results.txt) \
	  $(LAYOUT) -threads $(FLOW_THREADS) scripts/check_placed.tcl > $(FLOW_BUILD)/bad_input/check_placed.log 2>&1; then \
	  echo "check-placed-bad-input: FAIL, the check passed a flop without its scan enable"; exit 1; \
	fi
	grep "does not take its enable from scan_en" $(FLOW_BUILD)/bad_input/check_placed.log
	@echo "check-placed-bad-input: the check fails, as it must"

# layout pictures: the tools' LEF views give the cell and macro sizes
PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist,$(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(macro).lef)
PICTURE = python3 flow/picture.py $(foreach lef,$(PICTURE_LEFS),--lef $(lef)) --pixels 900

placed-picture: place
	mkdir -p runs
	$(PICTURE) --def $(PLACED_DEF) --units runs/placed.png

include flow/signoff.mk
include flow/handoff.mk
include flow/droop.mk
