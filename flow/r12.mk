# Release 1.2: the released RTL with the patches of releases 1.1 and 1.2,
# applied to a copy, and laid out again in a build folder of its own.
R12_BUILD = build/r12
R12_SOURCE = $(R12_BUILD)/src
R12_PATCHES = eco/eco1.patch eco/r12.patch
R12_RELEASED_PINS = $(ORFS_RESULTS)/3_2_place_iop.tcl
R12_RTL = $(patsubst rtl/%,$(R12_SOURCE)/rtl/%,$(DESIGN_RTL))
R12_FLOW = $(MAKE) --no-print-directory -f flow/flow.mk FLOW_BUILD=$(R12_BUILD) FLOW_CONFIG=flow/r12_config.mk \
	FLOW_SETTINGS="flow/config.mk flow/r12_config.mk" PLACE_SCRIPTS="flow/r12_place.tcl flow/spares.tcl flow/r12_pins.tcl $(R12_RELEASED_PINS)" \
	ROUTE_SCRIPTS=flow/decap.tcl FINAL_SCRIPTS=flow/r12_fill.tcl DESIGN_RTL="$(R12_RTL)"

.PHONY: r12-source r12-released-pins r12-synth r12-floorplan r12-place r12-cts r12-grt r12-route r12-final
.PHONY: r12-check-placed r12-equivalence-placed r12-early

# The copy is replaced only when its content changes, since other runs may
# be reading it.
r12-source:
	@rm -rf $(R12_SOURCE).new && mkdir -p $(R12_SOURCE).new
	@cp -r rtl tb model $(R12_SOURCE).new/
	@for patch in $(R12_PATCHES); do \
	  patch -s -d $(R12_SOURCE).new -p1 < $$patch || { echo "r12: $$patch does not apply"; exit 1; }; \
	done
	@if diff -rq $(R12_SOURCE).new $(R12_SOURCE) > /dev/null 2>&1; then \
	  rm -rf $(R12_SOURCE).new; \
	else \
	  rm -rf $(R12_SOURCE) && mv $(R12_SOURCE).new $(R12_SOURCE); \
	fi
	@echo "r12: $(R12_PATCHES) applied to a copy in $(R12_SOURCE)"

r12-synth r12-floorplan: r12-source
	$(R12_FLOW) $(patsubst r12-%,%,$@)

# the pin placement of release 1.0's build, which its placement stage gives
r12-released-pins:
	$(MAKE) --no-print-directory -f flow/flow.mk place-stage

r12-place r12-cts r12-grt r12-route r12-final: r12-source r12-released-pins
	$(R12_FLOW) $(patsubst r12-%,%,$@)

r12-check-placed r12-equivalence-placed: r12-source r12-released-pins
	$(R12_FLOW) $(patsubst r12-%,%,$@)

r12-early: r12-place
	signoff run signoff/cangw_r12.toml --early $(R12_BUILD)/stages/3_place.def

# The project's own checks on release 1.2's final layout. The mutant proofs
# belong to the released RTL, which the patches leave as it is for them.
R12_SIGNOFF_CONFIG = signoff/cangw_r12.toml
R12_SIGNOFF_OUT = $(R12_BUILD)/signoff
R12_CHECKS = $(filter-out mutant-proofs,$(OWN_CHECKS))
.PHONY: r12-checks r12-signoff r12-views r12-check-views r12-drc-full

r12-checks: r12-final
	@status=0; \
	for check in $(R12_CHECKS); do \
	  $(R12_FLOW) SIGNOFF_CONFIG=$(R12_SIGNOFF_CONFIG) $$check || { echo "$$check: FAIL"; status=1; }; \
	done; \
	exit $$status

# Own checks, worst-case runs and mutant proofs, then the sign-off run, whose
# power run the droop estimate reads. The frozen table compares the layout
# with release 1.0's placed layout, which holds the released ports, pins
# and outline.
r12-signoff: r12-final
	@status=0; \
	$(MAKE) --no-print-directory -f Makefile r12-checks || status=1; \
	$(MAKE) --no-print-directory -f flow/flow.mk FLOW_BUILD=$(R12_BUILD) mutant-proofs || status=1; \
	$(MAKE) --no-print-directory -f Makefile worst-case || status=1; \
	signoff run $(R12_SIGNOFF_CONFIG) -D build=$(R12_BUILD) --out $(R12_SIGNOFF_OUT) -j $(FLOW_THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(R12_FLOW) SIGNOFF_OUT=$(R12_SIGNOFF_OUT) DROOP_DIR=$(R12_BUILD)/droop check-droop || status=1; \
	exit $$status

# what draws the charge of each tile of the droop estimate, on the final
# layout and the power run of the last r12-signoff
.PHONY: r12-tile-power
r12-tile-power:
	$(R12_FLOW) SIGNOFF_OUT=$(R12_SIGNOFF_OUT) DROOP_DIR=$(R12_BUILD)/droop tile-power

# hand-off views of release 1.2, read back against its sign-off run
r12-views: r12-final
	$(R12_FLOW) -o final SIGNOFF_CONFIG=$(R12_SIGNOFF_CONFIG) SIGNOFF_OUT=$(R12_SIGNOFF_OUT) views

r12-check-views:
	$(R12_FLOW) -o final SIGNOFF_CONFIG=$(R12_SIGNOFF_CONFIG) SIGNOFF_OUT=$(R12_SIGNOFF_OUT) check-views

# the kit's full deck, extra rules included, on release 1.2's final layout
R12_DRC_FULL_OUT = $(R12_BUILD)/signoff_drc_full
r12-drc-full: r12-final
	sed -e 's/^extra_rules = false/extra_rules = true/' -e 's/^design = /patience = 4\ndesign = /' \
	  $(R12_SIGNOFF_CONFIG) > $(R12_BUILD)/cangw_r12_drc_full.toml
	grep -q "^extra_rules = true" $(R12_BUILD)/cangw_r12_drc_full.toml
	signoff run $(R12_BUILD)/cangw_r12_drc_full.toml -D build=$(R12_BUILD) --only drc --out $(R12_DRC_FULL_OUT) -j $(FLOW_THREADS)

# spare islands and decoupling cells over the final layout
.PHONY: r12-picture
r12-picture: r12-final
	mkdir -p runs
	$(PICTURE) --def $(R12_BUILD)/stages/6_final.def --spares runs/r12_spares.png
