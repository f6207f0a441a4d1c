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
# before any layout work.
eco1-edits: eco1-synth final
	$(call eco_if_changed,$(ECO_BUILD)/edits.hash,$(FINAL_NETLIST) $(ECO_SYNTH)/cangw.v scripts/eco_cones.py tools/equivalence.sh,do-eco1-edits)

do-eco1-edits:
	python3 scripts/eco_cones.py $(FINAL_NETLIST) $(ECO_SYNTH)/cangw.v --prefix eco1 \
	  --liberty $(ECO_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(foreach macro,$(MACRO_MASTERS),--lef $(ECO_PLATFORM)/lef/$(macro).lef) \
	  --edits $(ECO_EDITS) --summary $(ECO_BUILD)/edits.json --netlist $(ECO_BUILD)/edited.v
	$(EQUIVALENCE) $(ECO_BUILD)/equivalence $(ECO_BUILD)/edited.v $(ECO_SYNTH)/stages $(ECO_RTL) \
	  > $(ECO_BUILD)/equivalence.log 2>&1 || { tail -5 $(ECO_BUILD)/equivalence.log; echo "eco1: the edited netlist is not proved equal to the patched RTL"; exit 1; }
	@echo "eco1: the edited netlist is proved equal to the patched RTL"
