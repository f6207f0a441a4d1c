# cangw: top-level targets
.DEFAULT_GOAL := ci
SIGNOFF_CONFIG = signoff/cangw.toml

include flow/flow.mk
-include model/model.mk
-include tests/sort/sort.mk

.PHONY: ci bench mutants coverage function signoff

# testbench, design description and locked limits
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage

# testbench, mutants and coverage in one run, as continuous integration needs them
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function

# what every landing must pass
ci: function sort-latency eco1-worst-case place check-placed equivalence-placed early

# release 1.1
include eco/eco1.mk
