# Supply droop in one clock cycle against the decoupling of each rail, on a
# final layout and the power table of its sign-off run
DROOP_DIR ?= build/droop
FINAL_DEF ?= build/flow/stages/6_final.def
SIGNOFF_OUT ?= build/flow/signoff
POWER_TABLE ?= $(SIGNOFF_OUT)/power/instances.tsv
DECAP_TABLE ?= $(DROOP_DIR)/decap_cap.txt

# The technology LEF is the kit's, as at sign-off. Macros and Liberty are the
# flow's, as in the power run.
DROOP_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
DROOP_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
DROOP_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
DROOP_LEFS ?= $(DROOP_KIT)/lef/sg13g2_tech.lef $(DROOP_KIT)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(DROOP_MACROS),$(DROOP_PLATFORM)/lef/$(macro).lef)
DROOP_LIBERTY ?= $(DROOP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(DROOP_MACROS),$(DROOP_PLATFORM)/lib/$(macro)_slow_1p08V_125C.lib)

# slow corner, core clock, the Specification's limit and tile (Supply decoupling)
DROOP_VOLTS = 1.08
DROOP_PERIOD_NS = 7.5
DROOP_LIMIT_PCT = 5
DROOP_TILE_UM ?= 873
DROOP_TILES ?= $(DROOP_DIR)/tiles.tsv
DROOP_LOG ?= $(DROOP_DIR)/droop.log

DROOP_ARGS = --lef $(DROOP_LEFS) --liberty $(DROOP_LIBERTY) --capacitance $(DECAP_TABLE) \
	--tile $(DROOP_TILE_UM) --volts $(DROOP_VOLTS) --period $(DROOP_PERIOD_NS) --limit $(DROOP_LIMIT_PCT)

.PHONY: decap-capacitance check-droop tile-power droop-power droop-bad-input

# each decap cell in ngspice with the kit's models, slow and typical
decap-capacitance:
	python3 scripts/decap_capacitance.py --out $(DROOP_DIR)/decap --table $(DECAP_TABLE)

$(DECAP_TABLE): scripts/decap_capacitance.py
	python3 scripts/decap_capacitance.py --out $(DROOP_DIR)/decap --table $@

check-droop: $(DECAP_TABLE)
	@mkdir -p $(dir $(DROOP_LOG))
	@python3 scripts/check_droop.py --def $(FINAL_DEF) --power $(POWER_TABLE) $(DROOP_ARGS) \
	  --tiles-out $(DROOP_TILES) > $(DROOP_LOG) 2>&1; \
	status=$$?; cat $(DROOP_LOG); \
	[ $$status -eq 0 ] && grep -q "^droop: PASS" $(DROOP_LOG)

# what draws each tile's charge, a report beside the estimate
TILE_POWER_LOG ?= $(DROOP_DIR)/tile_power.log
TILE_POWER_ARGS ?= --all-tiles --units 10
tile-power:
	@mkdir -p $(dir $(TILE_POWER_LOG))
	@python3 scripts/tile_power.py --def $(FINAL_DEF) --power $(POWER_TABLE) --lef $(DROOP_LEFS) \
	  --liberty $(DROOP_LIBERTY) --tile $(DROOP_TILE_UM) --volts $(DROOP_VOLTS) --period $(DROOP_PERIOD_NS) $(TILE_POWER_ARGS) \
	  > $(TILE_POWER_LOG) 2>&1; status=$$?; cat $(TILE_POWER_LOG); exit $$status

# the power run alone, for a build whose sign-off run is not at hand
DROOP_SIGNOFF_CONFIG ?= signoff/cangw.toml
DROOP_BUILD ?= build/flow
DROOP_POWER_OUT ?= $(DROOP_DIR)/power
DROOP_THREADS ?= 4
droop-power:
	signoff run $(DROOP_SIGNOFF_CONFIG) -D build=$(DROOP_BUILD) --only power --out $(DROOP_POWER_OUT) -j $(DROOP_THREADS)

# A copy of the layout without the decap cells whose origin lies in one tile
# (column and row from the south-west corner of the core), their supply
# connections taken out too. The check must fail on it.
DROOP_BAD_TILE ?= 2 0
DROOP_BAD_DIR = $(DROOP_DIR)/bad_input
droop-bad-input: $(DECAP_TABLE)
	@mkdir -p $(DROOP_BAD_DIR)
	@awk -v tile=$(DROOP_TILE_UM) -v column=$(word 1,$(DROOP_BAD_TILE)) -v row=$(word 2,$(DROOP_BAD_TILE)) ' \
	  FNR == NR { \
	    if ($$1 == "UNITS") units = $$4; \
	    if ($$1 == "ROW" && (x0 == "" || $$4 < x0)) x0 = $$4; \
	    if ($$1 == "ROW" && (y0 == "" || $$5 < y0)) y0 = $$5; \
	    if ($$1 == "COMPONENTS") inside = 1; \
	    if ($$1 == "END" && $$2 == "COMPONENTS") inside = 0; \
	    if (inside && $$1 == "-" && $$3 ~ /^sg13g2_decap_/) \
	      for (i = 4; i < NF; i++) \
	        if ($$i ~ /^(PLACED|FIXED)$$/ && int(($$(i + 2) - x0) / (tile * units)) == column && \
	            int(($$(i + 3) - y0) / (tile * units)) == row) { drop[$$2] = 1; count++ } \
	    next \
	  } \
	  $$1 == "COMPONENTS" { print "COMPONENTS " $$2 - count " ;"; section = "components"; next } \
	  $$1 == "SPECIALNETS" { section = "special"; print; next } \
	  $$1 == "END" { section = "" } \
	  section == "components" && $$1 == "-" && ($$2 in drop) { next } \
	  section == "special" && $$1 != "NEW" && $$2 != "ROUTED" { \
	    line = ""; \
	    for (i = 1; i <= NF; i++) { \
	      if ($$i == "(" && ($$(i + 1) in drop) && $$(i + 3) == ")") { i += 3; continue } \
	      line = line " " $$i \
	    } \
	    print "    " line; next \
	  } \
	  { print } \
	  END { print "droop-bad-input: " count + 0 " decap cells taken out of tile " column ", " row > "/dev/stderr" }' \
	  $(FINAL_DEF) $(FINAL_DEF) > $(DROOP_BAD_DIR)/6_final.def
	@python3 scripts/check_droop.py --def $(DROOP_BAD_DIR)/6_final.def --power $(POWER_TABLE) $(DROOP_ARGS) \
	  --tiles-out $(DROOP_BAD_DIR)/tiles.tsv > $(DROOP_BAD_DIR)/droop.log 2>&1; \
	status=$$?; cat $(DROOP_BAD_DIR)/droop.log; \
	if [ $$status -ne 0 ] && grep -q "^droop: FAIL" $(DROOP_BAD_DIR)/droop.log; then \
	  echo "droop-bad-input: the check fails, as it must"; \
	else \
	  echo "droop-bad-input: FAIL, the check passed a layout with a tile's decap taken out"; exit 1; \
	fi
