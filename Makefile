# cangw: top-level targets
.DEFAULT_GOAL := ci
SIGNOFF_CONFIG = signoff/cangw.toml

include flow/flow.mk
-include model/model.mk
-include tests/sort/sort.mk

# release 1.1, its worst-case runs, release 1.2 and release 1.3
include eco/eco1.mk
include eco/r12_worst.mk
include flow/r12.mk
include flow/r13.mk

.PHONY: ci bench mutants coverage function signoff handoff check-handoff drc-full
.PHONY: release-1.0 release-1.1 release-1.2 release-1.3

# testbench, design description and locked limits of the newest release
NEWEST_CONFIG = $(R13_SIGNOFF_CONFIG)
bench: r13-source
	signoff run $(NEWEST_CONFIG) --only lock,design,bench

mutants: r13-source
	signoff run $(NEWEST_CONFIG) --only lock,design,bench,mutants

coverage: r13-source
	signoff run $(NEWEST_CONFIG) --only lock,design,bench,coverage

# testbench, mutants and coverage in one run, as continuous integration needs them
function: r13-source
	signoff run $(NEWEST_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function

# what every landing must pass
ci: function r13-sort-latency r13-worst-case r13-place r13-check-placed r13-check-placed-bad-input r13-equivalence-placed r13-early r13-equivalence-released

# The newest release is signed off and handed off. Each release keeps a
# target that rebuilds it from the committed files and signs it off.
signoff: r13-signoff
handoff: r13-views
check-handoff: r13-check-views
drc-full: r13-drc-full

release-1.0: release-1.0-signoff
release-1.1: eco1-signoff
release-1.2: r12-signoff
release-1.3: r13-signoff
