# Aare-LZD build and check targets
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: ci ci-function ci-flow cases model-test packing signoff-function signoff-mutants

# CI ENTRY
# The two halves share nothing, so CI runs them side by side (make -j2).
ci: ci-function ci-flow

ci-function: model-test packing check-tests check-four-state signoff-function signoff-mutants

ci-flow: check-engine-flow check-floorplan check-floorplan-selftest early

# REFERENCE MODEL
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest tests/model -q

packing:
	$(PYTHON) model/packing.py

# SIGN-OFF, FUNCTION GROUP
signoff-function:
	$(SIGNOFF) run signoff/lzd_engine.toml --only lock,design,bench,coverage --out build/signoff/lzd_engine-function
	$(SIGNOFF) run signoff/lzd_top.toml --only lock,design,bench,coverage --out build/signoff/lzd_top-function

# The mutant analysis flattens the whole level; at the top it peaks near 6 GB. The cap keeps a
# runaway proof from taking the machine.
signoff-mutants:
	ulimit -v 30000000; $(SIGNOFF) run signoff/lzd_engine.toml --only mutants -j 4 --out build/signoff/lzd_engine-mutants
	ulimit -v 30000000; $(SIGNOFF) run signoff/lzd_top.toml --only mutants -j 4 --out build/signoff/lzd_top-mutants

-include flow/flow.mk
-include scripts/checks.mk
