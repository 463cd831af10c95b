# Aare-LZD build and check targets
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: ci cases model-test packing signoff-function signoff-early

# CI ENTRY
ci: model-test packing signoff-function

# REFERENCE MODEL
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest tests/model -q

packing:
	$(PYTHON) model/packing.py

# SIGN-OFF, FUNCTION GROUP
signoff-function:
	$(SIGNOFF) run signoff/lzd_engine.toml --only lock,design,bench --out build/signoff/lzd_engine-function
	$(SIGNOFF) run signoff/lzd_top.toml --only lock,design,bench --out build/signoff/lzd_top-function

-include flow/flow.mk
