# cangw: top-level targets
.DEFAULT_GOAL := ci
SIGNOFF_CONFIG = signoff/cangw.toml

include flow/flow.mk
-include model/model.mk
-include tests/sort/sort.mk

# release 1.1, its worst-case runs, and release 1.2
include eco/eco1.mk
include eco/r12_worst.mk
include flow/r12.mk

.PHONY: ci bench mutants coverage function signoff handoff check-handoff drc-full
.PHONY: release-1.0 release-1.1 release-1.2

# testbench, design description and locked limits of the newest release
NEWEST_CONFIG = $(R12_SIGNOFF_CONFIG)
bench: r12-source
	signoff run $(NEWEST_CONFIG) --only lock,design,bench

mutants: r12-source
	signoff run $(NEWEST_CONFIG) --only lock,design,bench,mutants

coverage: r12-source
	signoff run $(NEWEST_CONFIG) --only lock,design,bench,coverage

# testbench, mutants and coverage in one run, as continuous integration needs them
function: r12-source
	signoff run $(NEWEST_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function

# what every landing must pass
ci: function sort-latency worst-case r12-place r12-check-placed r12-equivalence-placed r12-early

# The newest release is signed off and handed off. Each release keeps a
# target that rebuilds it from the committed files and signs it off.
signoff: r12-signoff
handoff: r12-views
check-handoff: r12-check-views
drc-full: r12-drc-full

release-1.0: release-1.0-signoff
release-1.1: eco1-signoff
release-1.2: r12-signoff
