# cangw: top-level targets
.DEFAULT_GOAL := ci
SIGNOFF_CONFIG = signoff/cangw.toml

include flow/flow.mk
-include model/model.mk
-include tests/sort/sort.mk

# release 1.1, its worst-case runs, and releases 1.2 to 1.4
include eco/eco1.mk
include eco/r12_worst.mk
include flow/r12.mk
include flow/r13.mk
include flow/r14.mk

.PHONY: ci bench mutants coverage function signoff handoff check-handoff drc-full
.PHONY: release-1.0 release-1.1 release-1.2 release-1.3 release-1.4

# testbench, design description and locked limits of the newest release
NEWEST_CONFIG = $(R14_SIGNOFF_CONFIG)
bench: r14-source
	signoff run $(NEWEST_CONFIG) --only lock,design,bench

mutants: r14-source
	signoff run $(NEWEST_CONFIG) --only lock,design,bench,mutants

coverage: r14-source
	signoff run $(NEWEST_CONFIG) --only lock,design,bench,coverage

# testbench, mutants and coverage in one run, as continuous integration needs them
function: r14-source
	signoff run $(NEWEST_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function

# what every landing must pass
ci: function r14-ring-crossing r14-ring-crossing-bad-input r14-sort-latency r14-worst-case r14-place r14-check-placed r14-check-placed-bad-input r14-equivalence-placed r14-early

# The newest release is signed off and handed off. Each release keeps a
# target that rebuilds it from the committed files and signs it off.
signoff: r14-signoff
handoff: r14-views
check-handoff: r14-check-views
drc-full: r14-drc-full

release-1.0: release-1.0-signoff
release-1.1: eco1-signoff
release-1.2: r12-signoff
release-1.3: r13-signoff
release-1.4: r14-signoff
