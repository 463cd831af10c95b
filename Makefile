# Aare-LZD build and check targets
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: ci ci-function ci-flow cases model-test packing signoff-function signoff-mutants \
  signoff-function-engine signoff-function-top signoff-mutants-engine signoff-mutants-top \
  signoff signoff-engine signoff-top signoff-checks

# CI ENTRY
# make starts prerequisites in the order given. The flow and the top's mutants are the two long
# chains (about ten minutes each), so they take the first two slots of CI's make -j4, and the
# function checks share the other two.
ci: ci-flow signoff-mutants-top ci-function

ci-function: model-test packing check-tests check-invariants check-four-state signoff-function signoff-mutants

# CI's flow stops at placement, so the top reads the placed engine's views. The top's early run
# comes first because its views and synthesis are the longest chain after placement. The
# engine's checks run beside it on free slots.
# The flow takes four threads, as the function and mutant runs do. Beside other jobs the engine
# was placed as fast on four as on eight, into the same databases.
ci-flow:
	$(MAKE) FLOW_CORES=4 ENGINE_VIEW_STAGE=3_place early-top early-engine check-engine-flow \
	  check-floorplan check-floorplan-selftest

# REFERENCE MODEL
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest tests/model -q

packing:
	$(PYTHON) model/packing.py

# SIGN-OFF, FUNCTION GROUP
# signoff takes every core of the machine unless told otherwise.
signoff-function: signoff-function-engine signoff-function-top

signoff-function-engine:
	$(SIGNOFF) run signoff/lzd_engine.toml --only lock,design,bench,coverage -j 4 --out build/signoff/lzd_engine-function

signoff-function-top:
	$(SIGNOFF) run signoff/lzd_top.toml --only lock,design,bench,coverage -j 4 --out build/signoff/lzd_top-function

# The mutant analysis flattens the whole level; at the top it peaks near 6 GB. The cap keeps a
# runaway proof from taking the machine.
signoff-mutants: signoff-mutants-engine signoff-mutants-top

signoff-mutants-engine:
	ulimit -v 30000000; $(SIGNOFF) run signoff/lzd_engine.toml --only mutants -j 4 --out build/signoff/lzd_engine-mutants

signoff-mutants-top:
	ulimit -v 30000000; $(SIGNOFF) run signoff/lzd_top.toml --only mutants -j 4 --out build/signoff/lzd_top-mutants

# FULL SIGN-OFF
# Both levels from a clean checkout to GDS, the command at each level, then the project's own
# checks on the routed databases. make -k goes on past a failing level, so every miss shows.
SIGNOFF_OUT = build/signoff

# The top is placed on the views of the engine's tree while the engine is routed globally, and
# its own tree is built and routed on the views of the engine's global route, since the engine's
# second balance there moves its registers' clock arrivals (flow/flow.mk, ENGINE VIEWS). The top
# is then re-timed by its ECO, and its second repair trims its tree, on the routed engine's views,
# and finished on them. Both LEFs are the same abstract (every routing layer of the engine is
# occupied from the floorplan on), and flow/flow.mk copies a view over only when its content
# changed, so the top's floorplan stands when later views replace earlier ones.
# A failing level does not stop the others: the last line runs whatever the earlier lines'
# status, and the recipe fails at the end if any failed.
signoff:
	$(MAKE) ENGINE_VIEW_STAGE=4_cts engine-views
	status=0; \
	$(MAKE) -k -j2 engine-grt top-place-on-tree || status=1; \
	$(MAKE) ENGINE_VIEW_STAGE=5_1_grt engine-views || status=1; \
	$(MAKE) -k -j2 signoff-engine top-route-on-grt || status=1; \
	$(MAKE) -k signoff-top signoff-checks || status=1; \
	exit $$status

.PHONY: top-place-on-tree top-route-on-grt
top-place-on-tree:
	$(MAKE) ENGINE_VIEW_STAGE=4_cts top-place

top-route-on-grt:
	$(MAKE) ENGINE_VIEW_STAGE=5_1_grt top-route

# Each level's run is written to runs/signoff.csv.
SIGNOFF_RECORD ?= --record

signoff-engine: engine-final engine-views
	ulimit -v 30000000; $(SIGNOFF) run signoff/lzd_engine.toml -j 4 $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/lzd_engine

signoff-top: top-final
	ulimit -v 30000000; $(SIGNOFF) run signoff/lzd_top.toml -j 4 $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/lzd_top

FINAL_SPEF = CHECK_ENGINE_SPEF=build/flow/results/asap7/lzd_engine/base/6_final.spef \
  CHECK_TOP_SPEF=build/flow/results/asap7/lzd_top/base/6_final.spef

signoff-checks: engine-final top-final
	status=0; \
	$(MAKE) -k CHECK_STAGE=6_final CHECK_TREE_STAGE=6_final $(FINAL_SPEF) \
	  check-four-state check-four-state-netlist check-scan-engine check-scan-top \
	  check-vt-engine check-vt-top check-util-engine check-util-top \
	  check-idle-power-engine check-idle-power-top check-flat-timing \
	  check-clock-tree-engine check-clock-tree-top check-ir-share check-view-derate \
	  check-eco-whitespace-engine check-eco-whitespace-top || status=1; \
	$(MAKE) -k CHECK_STAGE=6_final CHECK_POWER_JUDGE=typical $(FINAL_SPEF) \
	  check-idle-power-engine check-idle-power-top || status=1; \
	exit $$status

-include flow/flow.mk
-include scripts/checks.mk
-include eco/eco.mk
