# PROJECT CHECKS
# Included by the root Makefile. Each target prints one PASS or FAIL line and fails the make
# when its check fails or cannot run.
PYTHON        ?= python3
CHECKS_BUILD  ?= build/checks
CHECK_RESULTS ?= build/flow/results/asap7
CHECK_STAGE   ?= 3_place
CHECK_ENGINE_ODB ?= $(CHECK_RESULTS)/lzd_engine/base/$(CHECK_STAGE).odb
CHECK_TOP_ODB    ?= $(CHECK_RESULTS)/lzd_top/base/$(CHECK_STAGE).odb
CHECK_SCRIPTS  = scripts

.PHONY: check-tests check-invariants check-four-state check-four-state-netlist check-scan-engine check-scan-top \
  check-vt-engine check-vt-top check-util-engine check-util-top check-activity \
  check-idle-power-engine check-idle-power-top check-flat-timing check-flat-timing-slow check-flat-timing-fast \
  check-clock-tree-engine check-clock-tree-top check-ir-share check-view-derate \
  check-eco-whitespace-engine check-eco-whitespace-top

# INVARIANTS OF THE REGISTERED ENABLES
# k-induction proofs that each register equals the logic it replaced (formal/invariants.sby).
check-invariants:
	$(PYTHON) $(CHECK_SCRIPTS)/check_invariants.py --work $(CHECKS_BUILD)/invariants

# FOUR-STATE START-UP
check-four-state:
	$(PYTHON) $(CHECK_SCRIPTS)/check_four_state.py --work $(CHECKS_BUILD)/four_state_rtl $(wildcard rtl/*.v)

check-four-state-netlist:
	$(PYTHON) $(CHECK_SCRIPTS)/check_four_state.py --work $(CHECKS_BUILD)/four_state_netlist \
	  --odb $(CHECK_TOP_ODB) --odb $(CHECK_ENGINE_ODB)

# SCAN CHAINS
check-scan-engine:
	$(PYTHON) $(CHECK_SCRIPTS)/check_scan.py --work $(CHECKS_BUILD)/scan_engine --top lzd_engine --chains 4 \
	  --odb $(CHECK_ENGINE_ODB)

check-scan-top:
	$(PYTHON) $(CHECK_SCRIPTS)/check_scan.py --work $(CHECKS_BUILD)/scan_top --top lzd_top --chains 20 \
	  --odb $(CHECK_TOP_ODB) --odb $(CHECK_ENGINE_ODB)

# VT SHARE AND UTILIZATION
# The top is sized by its engines and channels, not by its cells, so its target is the
# utilization of its first placement on the present outline (run 10, 81%).
CHECK_ENGINE_UTIL ?= 46
CHECK_TOP_UTIL    ?= 81

check-vt-engine:
	$(PYTHON) $(CHECK_SCRIPTS)/check_vt.py --odb $(CHECK_ENGINE_ODB)

check-vt-top:
	$(PYTHON) $(CHECK_SCRIPTS)/check_vt.py --odb $(CHECK_TOP_ODB)

check-util-engine:
	$(PYTHON) $(CHECK_SCRIPTS)/check_utilization.py --odb $(CHECK_ENGINE_ODB) --target $(CHECK_ENGINE_UTIL)

check-util-top:
	@test -n "$(CHECK_TOP_UTIL)" || { echo "check_utilization: FAIL no CHECK_TOP_UTIL target for lzd_top"; exit 1; }
	$(PYTHON) $(CHECK_SCRIPTS)/check_utilization.py --odb $(CHECK_TOP_ODB) --target $(CHECK_TOP_UTIL)

# IDLE POWER
# The activity comes from the RTL, and parasitics are estimated unless CHECK_*_SPEF names a file.
CHECK_ACTIVITY    = $(CHECKS_BUILD)/activity
CHECK_ENGINE_SPEF ?=
CHECK_TOP_SPEF    ?=
CHECK_POWER_JUDGE ?= slow
comma := ,

$(CHECK_ACTIVITY)/full.saif $(CHECK_ACTIVITY)/idle.saif &: $(wildcard rtl/*.v) tb/lzd_top_tb.sv \
    $(CHECK_SCRIPTS)/four_state_tb.sv $(CHECK_SCRIPTS)/power_tb.sv $(CHECK_SCRIPTS)/power_tb.vlt
	$(PYTHON) $(CHECK_SCRIPTS)/activity.py --work $(CHECK_ACTIVITY) --bench tb/lzd_top_tb.sv --rtl $(wildcard rtl/*.v)

check-activity: $(CHECK_ACTIVITY)/full.saif $(CHECK_ACTIVITY)/idle.saif

check-idle-power-engine: check-activity
	$(PYTHON) $(CHECK_SCRIPTS)/check_idle_power.py --work $(CHECKS_BUILD)/power_engine --judge $(CHECK_POWER_JUDGE) \
	  --odb $(CHECK_ENGINE_ODB) --sdc constraints/lzd_engine.func.sdc $(if $(CHECK_ENGINE_SPEF),--spef $(CHECK_ENGINE_SPEF)) \
	  --full $(CHECK_ACTIVITY)/full.saif --full-scope power_tb/bench/dut/u_engine0 \
	  --idle $(CHECK_ACTIVITY)/idle.saif --idle-scope four_state_tb/dut/u_engine0

check-idle-power-top: check-activity
	$(PYTHON) $(CHECK_SCRIPTS)/check_idle_power.py --work $(CHECKS_BUILD)/power_top --judge $(CHECK_POWER_JUDGE) \
	  --odb $(CHECK_TOP_ODB) --sdc constraints/lzd_top.func.sdc $(if $(CHECK_TOP_SPEF),--spef $(CHECK_TOP_SPEF)) \
	  --rc flow/lzd_top.rc.tcl \
	  --block lzd_engine=$(CHECK_ENGINE_ODB),constraints/lzd_engine.func.sdc$(if $(CHECK_ENGINE_SPEF),$(comma)$(CHECK_ENGINE_SPEF)) \
	  --full $(CHECK_ACTIVITY)/full.saif --full-scope power_tb/bench/dut \
	  --idle $(CHECK_ACTIVITY)/idle.saif --idle-scope four_state_tb/dut

# FLAT TIMING
# The routed netlists and parasitics of both levels are timed as one design, one corner a session.
CHECK_FINAL_ENGINE ?= $(CHECK_RESULTS)/lzd_engine/base/6_final
CHECK_FINAL_TOP    ?= $(CHECK_RESULTS)/lzd_top/base/6_final
CHECK_FLAT_FILES    = --top-netlist $(CHECK_FINAL_TOP).v --top-spef $(CHECK_FINAL_TOP).spef \
  --engine-netlist $(CHECK_FINAL_ENGINE).v --engine-spef $(CHECK_FINAL_ENGINE).spef

check-flat-timing: check-flat-timing-slow check-flat-timing-fast

# The engine's views give the port reference that the top's sign-off takes.
CHECK_ENGINE_VIEWS ?= build/lzd_engine/views

check-flat-timing-slow:
	$(PYTHON) $(CHECK_SCRIPTS)/check_flat_timing.py --work $(CHECKS_BUILD)/flat_timing --corner slow $(CHECK_FLAT_FILES) \
	  --engine-view $(CHECK_ENGINE_VIEWS)/lzd_engine_slow.lib

check-flat-timing-fast:
	$(PYTHON) $(CHECK_SCRIPTS)/check_flat_timing.py --work $(CHECKS_BUILD)/flat_timing --corner fast $(CHECK_FLAT_FILES) \
	  --engine-view $(CHECK_ENGINE_VIEWS)/lzd_engine_fast.lib

# ENGINE VIEWS AT THE TOP
# The top's SDC derates the engine's views early to cover the spread between the early and late
# clock-to-output arrivals that the views leave out. The routed engine gives that spread.
check-view-derate:
	$(PYTHON) $(CHECK_SCRIPTS)/check_view_derate.py --work $(CHECKS_BUILD)/view_derate \
	  --netlist $(CHECK_FINAL_ENGINE).v --spef $(CHECK_FINAL_ENGINE).spef \
	  --sdc constraints/lzd_engine.func.sdc --top-sdc constraints/lzd_top.sdc

# CLOCK TREES
# After CTS the wires are estimated from placement, with clock wires on M5 as the tree was
# built. With CHECK_TREE_STAGE=6_final the extracted SPEF of the stage is read instead. The
# limits are the plan's clock budget: register skew 5% of the period, SRAM pins and the engines'
# registers within half of it from the registers' mean.
CHECK_TREE_STAGE  ?= 4_cts
CHECK_ENGINE_TREE_SKEW   = 55.5
CHECK_ENGINE_TREE_OFFSET = 27.8
CHECK_TOP_TREE_SKEW      = 55.5
CHECK_TOP_TREE_OFFSET    = 27.8
check_tree_parasitics = $(if $(filter 6_final,$(CHECK_TREE_STAGE)),--spef $(1)/6_final.spef,--estimate \
  --clock-wire-layer M5 $(2))

check-clock-tree-engine:
	$(PYTHON) $(CHECK_SCRIPTS)/check_clock_tree.py --work $(CHECKS_BUILD)/clock_tree_engine \
	  --odb $(CHECK_RESULTS)/lzd_engine/base/$(CHECK_TREE_STAGE).odb --sdc constraints/lzd_engine.func.sdc \
	  $(call check_tree_parasitics,$(CHECK_RESULTS)/lzd_engine/base) \
	  --max-skew-ps $(CHECK_ENGINE_TREE_SKEW) --max-sram-offset-ps $(CHECK_ENGINE_TREE_OFFSET)

check-clock-tree-top:
	$(PYTHON) $(CHECK_SCRIPTS)/check_clock_tree.py --work $(CHECKS_BUILD)/clock_tree_top \
	  --odb $(CHECK_RESULTS)/lzd_top/base/$(CHECK_TREE_STAGE).odb --sdc constraints/lzd_top.func.sdc \
	  $(call check_tree_parasitics,$(CHECK_RESULTS)/lzd_top/base,--rc flow/lzd_top.rc.tcl) \
	  --block 'lzd_engine=build/lzd_engine/views/lzd_engine_{corner}.lib' \
	  --max-skew-ps $(CHECK_TOP_TREE_SKEW) --max-sram-offset-ps $(CHECK_TOP_TREE_OFFSET) \
	  --max-block-offset-ps $(CHECK_TOP_TREE_OFFSET)

# IR DROP OVER BOTH LEVELS
# Reads the ir results of each level's sign-off run, which must have been run first.
CHECK_ENGINE_SIGNOFF ?= build/signoff/lzd_engine
CHECK_TOP_SIGNOFF    ?= build/signoff/lzd_top

check-ir-share:
	$(PYTHON) $(CHECK_SCRIPTS)/check_ir_share.py --engine-out $(CHECK_ENGINE_SIGNOFF) --top-out $(CHECK_TOP_SIGNOFF) \
	  --engine-limits signoff/lzd_engine.limits.toml --top-limits signoff/lzd_top.limits.toml --total 3.0

# ECO WHITESPACE
# A change is taken as 150 combinational cells and 8 scan flops. The distance check needs five
# flops at the top (ERR_STATUS bits 11:8 and IRQ_MASK bit 8). The legalizer searches 500 sites
# by 100 rows by default (27 um each way on ASAP7), so a site within 20 um of its logic's
# centroid lies inside that reach. Sites are named in the order of their blockages from south
# to north, and the placed database is reported beside the judged one.
CHECK_ECO_ARGS ?= --cells 150 --flops 8 --max-distance 20
CHECK_ENGINE_PLACED_ODB ?= $(CHECK_RESULTS)/lzd_engine/base/3_place.odb
CHECK_TOP_PLACED_ODB    ?= $(CHECK_RESULTS)/lzd_top/base/3_place.odb

check-eco-whitespace-engine:
	$(PYTHON) $(CHECK_SCRIPTS)/check_eco_whitespace.py --work $(CHECKS_BUILD)/eco_whitespace_engine $(CHECK_ECO_ARGS) \
	  --odb $(CHECK_ENGINE_ODB) --placed $(CHECK_ENGINE_PLACED_ODB) --site copier=u_copier --site sequencer=u_sequencer

check-eco-whitespace-top:
	$(PYTHON) $(CHECK_SCRIPTS)/check_eco_whitespace.py --work $(CHECKS_BUILD)/eco_whitespace_top $(CHECK_ECO_ARGS) \
	  --odb $(CHECK_TOP_ODB) --placed $(CHECK_TOP_PLACED_ODB) --site apb=u_apb_regs

# OWN TESTS
check-tests:
	$(PYTHON) -m pytest tests/checks -q
