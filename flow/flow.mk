# Physical flow of lzd_engine and lzd_top on OpenROAD-flow-scripts, run from the project's root.
FLOW_HOME  ?= /opt/orfs/flow
BUILD      ?= build
FLOW_BUILD ?= $(BUILD)/flow
FLOW_CORES ?= 8
OPENROAD   ?= openroad
SIGNOFF    ?= signoff

# The platform sets DONT_USE_CELLS with '=', so it only gives way to the command line. DFFHQx4
# has no scan twin. SDF* and ICG* stay out of mapping and repair and are placed by our own scripts.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The flow's steps are given to one invocation as several goals (do-5_2_route do-5_3_fillcell ...),
# which rely on running in order: -j1 keeps them serial when this file runs under make -j, as
# make signoff does (under -j2 the top's fill step started before its router had written).
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=base NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'
ENGINE_ORFS = $(ORFS) DESIGN_CONFIG=flow/lzd_engine.mk
TOP_ORFS    = $(ORFS) DESIGN_CONFIG=flow/lzd_top.mk LZD_VIEWS=$(abspath $(VIEWS))

ENGINE_RESULTS = $(FLOW_BUILD)/results/asap7/lzd_engine/base
ENGINE_LOGS    = $(FLOW_BUILD)/logs/asap7/lzd_engine/base
TOP_RESULTS    = $(FLOW_BUILD)/results/asap7/lzd_top/base
TOP_LOGS       = $(FLOW_BUILD)/logs/asap7/lzd_top/base

# Hand-off copies at the paths that the sign-off configurations name.
ENGINE_OUT = $(BUILD)/lzd_engine
TOP_OUT    = $(BUILD)/lzd_top
VIEWS      = $(ENGINE_OUT)/views

ENGINE_ONLY_RTL = rtl/lzd_engine.v rtl/lzd_range_decoder.v rtl/lzd_prob_store.v rtl/lzd_sequencer.v \
  rtl/lzd_copier.v rtl/lzd_window.v
TOP_ONLY_RTL = rtl/lzd_top.v rtl/lzd_input_buffer.v rtl/lzd_dispatcher.v rtl/lzd_merger.v rtl/lzd_apb_regs.v
ENGINE_RTL = $(filter-out $(TOP_ONLY_RTL),$(wildcard rtl/*.v))
TOP_RTL    = $(filter-out $(ENGINE_ONLY_RTL),$(wildcard rtl/*.v))

# ENGINE STAGES
# Each stage starts again from the database of the one before when its own scripts change.
# A changed configuration restarts at the floorplan, and engine-resynth forces synthesis.
$(ENGINE_RESULTS)/1_synth.odb: $(ENGINE_RTL) flow/synth.tcl
	$(ENGINE_ORFS) clean_synth
	$(ENGINE_ORFS) synth
	@mkdir -p $(ENGINE_OUT)
	cp $(ENGINE_RESULTS)/1_2_yosys.v $(ENGINE_OUT)/synth.v
	@touch $@

# A changed SDC enters at the floorplan, which reads the synthesis copy.
$(ENGINE_RESULTS)/2_floorplan.odb: $(ENGINE_RESULTS)/1_synth.odb flow/lzd_engine.mk flow/lzd_engine.pins.tcl \
    flow/lzd_engine.macros.tcl flow/lzd_engine.pdn.tcl flow/scan_replace.tcl \
    constraints/lzd_engine.sdc constraints/lzd_engine.func.sdc
	cp constraints/lzd_engine.func.sdc $(ENGINE_RESULTS)/1_synth.sdc
	$(ENGINE_ORFS) do-floorplan

$(ENGINE_RESULTS)/3_place.odb: $(ENGINE_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/place_repair.tcl
	$(ENGINE_ORFS) do-place
	cp $@ $(ENGINE_OUT)/placed.odb

$(ENGINE_RESULTS)/4_cts.odb: $(ENGINE_RESULTS)/3_place.odb flow/cts_pre.tcl flow/cts_post.tcl \
    flow/lzd_engine.cts_pre.tcl flow/lzd_engine.cts_balance.tcl flow/cts_register_balance.tcl flow/cts_cells.tcl
	$(ENGINE_ORFS) do-cts

# The engine's global-route repairs read placement parasitics, its tree is balanced once more on
# the global routes, and the tree's cells stand FIRM through the stage (flow/grt_post.tcl).
$(ENGINE_RESULTS)/5_1_grt.odb: $(ENGINE_RESULTS)/4_cts.odb flow/grt_post.tcl flow/hold_fix.tcl
	$(ENGINE_ORFS) do-grt LZD_GRT_REPAIR_PARASITICS=placement LZD_GRT_FIRM_CLOCK=1 LZD_GRT_REBALANCE=clk

# The router's database is kept (5_route_drt), then repaired for slew on its extracted routing
# and for the router's markers, with the changed nets routed again (flow/route_fix.sh). The
# timing ECO (flow/eco.tcl) writes the database that the finishing stage reads; it makes Vt swaps
# only, toward the repair targets below.
ROUTE_FIX = flow/route_fix.sh flow/route_fix.tcl flow/route_fix_route.tcl flow/slew_fix.tcl \
  flow/hold_fix.tcl flow/eco_extract.tcl flow/clock_skew_fix.tcl

# REPAIR TARGETS
# Guard bands over the sign-off limits, so that a rebuild whose detailed route moves keeps them
# (doc/plan.rst, Timing budget). Setup 8 ps and hold 8 ps (engine) or 12 ps (top) at the ECO's
# extraction, which read within 3 ps of sign-off on runs 31 to 38; a top hold of 12 ps also
# covers the flat check's few picoseconds across an engine's boundary. Slew is repaired 15 ps
# under the 320 ps limit where only the changed nets are routed again (30 ps where the top
# routes everything again). A clock buffer whose register pins read over 60 ps at SS goes one
# Vt faster (sign-off's 60 ps is at TT; run 38 read 59.2 ps at TT with a 65 ps target). In the
# engine, a leaf that drives a port register more than 48 ps after their mean goes one Vt faster
# (limit 55.6 ps). The top has no such step, because its port registers mix clk and pclk and
# the ECO takes one mean over them.
# The top's clock nets whose worst pin reads over TOP_CLOCK_SPLIT (ps, SS, on the flow's
# extraction) are split at the routed repair, and its repair routes every net again on the kept
# guides (LZD_ROUTE_ALL, see flow/route_fix_route.tcl).
# At 85 ps, clkbuf_4_10__f__13686_'s leaf read 70.0 ps here and was not split; a larger driver
# took it to 58.2 ps in the second repair, and sign-off still read 77.1 ps at TT at its far
# register u_merger.fifo_data[7][70] (run 46), since the wire, not the driver, sets that slew.
TOP_CLOCK_SPLIT = 60
# Sign-off reads slew at each corner on its own extraction: on run 47 one net of 51 loads
# (net8731, a BUFx24 at SLVT) read 301.8 ps at SS and 325.2 ps at FF, against 320, where the
# routed repair, judging 15 ps under the limit on its one extraction, had left it; so the
# routed repairs judge 30 ps under the limit.
ROUTED_SLEW_MARGIN = 30
ENGINE_ECO_MARGINS = LZD_ECO_HOLD_MARGIN=8 LZD_ECO_SETUP_GUARD=5 LZD_ECO_PORT_SKEW=48 LZD_ECO_SETUP_MARGIN=8
TOP_ECO_MARGINS    = LZD_ECO_HOLD_MARGIN=12 LZD_ECO_SETUP_GUARD=5 LZD_ECO_CLOCK_SLEW=60 LZD_ECO_SETUP_MARGIN=8
# Where a routed repair routes only its changed nets (the engine's, the top's second), it mends
# hold by delay cells on every endpoint under the ECO's hold target plus 2 ps, on its extraction,
# keeping 15 ps of setup at the cell's pin, since the ECO's Vt swaps cannot mend a scan link
# (run 41). The top's also brings register clock pins under 60 ps at SS by the driving buffer's
# Vt or size, since its ECO undid such a swap where it cost hold (run 41).
# The engine's repair leaves clock buffers alone: on run 45 the faster BUFx10 of
# clkbuf_4_13__f_clk_regs clocked port registers early and sign-off read 69.9 ps of port skew
# against 55.6 (u_window/g_fifo[2].last_above), which the ECO's port step, making late leaves
# faster only, cannot mend; run 40's engine read 58.9 ps of clock-pin slew against 60 without it.
# Both levels' repairs (the top's second) trim the register tree to 44 ps of skew and the SRAM
# pins to 20 ps from the registers' mean at SS and FF (budget 55.5 and 27.8 ps), by Vt and, on
# early branches at RVT, by a smaller buffer, keeping clock pins under 60 ps at SS or at the slew
# they had (flow/clock_skew_fix.tcl). The top's trim leaves the cells above the engines' clock
# pins alone and keeps the engines' registers, read from the routed engine's views, within 20 ps
# of the top registers' mean, moving the top's tree delay chain where they stand farther out.
# At the top, whose leaves hold up to 16 registers, the trim takes the sinks one per leaf, refuses
# a change that moves more than 2% of the registers' excess away from the mean, tries up to
# three sizes or Vts of a cell, and takes every cell again twice once no change helps
# (flow/clock_skew_fix.tcl). Without these, on run 76's ECO database, it stopped after 9
# changes with 78.4 ps of register skew at SS; with them it reached 44.0 ps in its session.
# Both repairs also make the global-route stage's delay cells on failing setup paths faster, and
# slow drivers on them faster or larger, where their outputs keep the level's hold target at SS
# and FF (flow/route_fix.tcl, DELAY CELLS ON SETUP PATHS). The engine's also buffers a driver that
# stays over 120 ps of slew at its largest size, where that raises setup and keeps hold.
ROUTE_SKEW          = LZD_ROUTE_SKEW=44 LZD_ROUTE_SRAM_OFFSET=20 LZD_ROUTE_SKEW_SLEW=60
ENGINE_ROUTE_REPAIR = LZD_ROUTE_HOLD=10 LZD_ROUTE_HOLD_ALL=1 LZD_ROUTE_HOLD_GUARD=15 $(ROUTE_SKEW) \
  LZD_ROUTE_SETUP_DELAY=10 LZD_ROUTE_SETUP_BUFFER=1
TOP_ROUTE_REPAIR    = LZD_ROUTE_HOLD=14 LZD_ROUTE_HOLD_ALL=1 LZD_ROUTE_HOLD_GUARD=15 LZD_ROUTE_CLOCK_SLEW=60 \
  LZD_ROUTE_SETUP_DELAY=14 $(ROUTE_SKEW) LZD_ROUTE_BLOCK_OFFSET=20 LZD_ROUTE_SKEW_BRANCHES=1 \
  LZD_ROUTE_SKEW_SUM_GUARD=0.02 LZD_ROUTE_SKEW_PASSES=3 LZD_ROUTE_SKEW_SIZES=3
$(ENGINE_RESULTS)/5_route_drt.odb: $(ENGINE_RESULTS)/5_1_grt.odb
	$(ENGINE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(ENGINE_RESULTS)/5_route.odb $@

$(ENGINE_RESULTS)/5_route_pre_eco.odb: $(ENGINE_RESULTS)/5_route_drt.odb $(ROUTE_FIX)
	sh flow/route_fix.sh $(ENGINE_LOGS) $(ENGINE_RESULTS) $(ENGINE_ORFS) LZD_SLEW_MARGIN=$(ROUTED_SLEW_MARGIN) \
	  $(ENGINE_ROUTE_REPAIR)

$(ENGINE_RESULTS)/5_4_eco.odb: $(ENGINE_RESULTS)/5_route_pre_eco.odb flow/eco_extract.tcl flow/eco.tcl flow/slew_fix.tcl
	rm -f $(ENGINE_LOGS)/5_4_eco_extract.log $(ENGINE_LOGS)/5_4_eco.log
	$(ENGINE_ORFS) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	  LZD_ECO_IN=5_route_pre_eco.odb
	grep -q "^eco_extract: done" $(ENGINE_LOGS)/5_4_eco_extract.log
	$(ENGINE_ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  LZD_ECO_IN=5_route_pre_eco.odb LZD_ECO_OUT=5_4_eco.odb $(ENGINE_ECO_MARGINS)
	grep -q "^eco: done" $(ENGINE_LOGS)/5_4_eco.log
	cp $@ $(ENGINE_RESULTS)/5_route.odb

$(ENGINE_RESULTS)/6_final.gds: $(ENGINE_RESULTS)/5_4_eco.odb
	$(ENGINE_ORFS) do-finish
	$(ENGINE_ORFS) do-gds
	cp $(ENGINE_RESULTS)/6_final.odb $(ENGINE_OUT)/final.odb
	cp $(ENGINE_RESULTS)/6_final.gds $(ENGINE_OUT)/final.gds
	cp $(ENGINE_RESULTS)/6_final.v $(ENGINE_OUT)/final.v

.PHONY: engine-synth engine-resynth engine-floorplan engine-place engine-cts engine-grt engine-route engine-eco engine-final
engine-synth: $(ENGINE_RESULTS)/1_synth.odb
engine-resynth:
	rm -f $(ENGINE_RESULTS)/1_synth.odb
	$(MAKE) -f flow/flow.mk engine-synth
engine-floorplan: $(ENGINE_RESULTS)/2_floorplan.odb
engine-place: $(ENGINE_RESULTS)/3_place.odb
engine-cts: $(ENGINE_RESULTS)/4_cts.odb
engine-grt: $(ENGINE_RESULTS)/5_1_grt.odb
engine-route: $(ENGINE_RESULTS)/5_route_pre_eco.odb
engine-eco: $(ENGINE_RESULTS)/5_4_eco.odb
engine-final: $(ENGINE_RESULTS)/6_final.gds

# ENGINE VIEWS
# The top reads the engine through an abstract LEF and a Liberty model for each corner, taken
# from the routed engine. CI's placement-only flow takes them from the placed engine instead.
# make signoff places the top on the views of the engine's tree (4_cts) and builds and routes
# the top's tree on those of the engine's global route (5_1_grt), whose second balance moves the
# engine's register arrivals. Views before 6_final read placement parasitics; on runs 69 and 71
# the mean of the engine's clock tree paths read 511.0 ps at SS after the tree, 570.8 ps after
# the global route and 558.2 ps routed (294.0, 329.1 and 317.1 ps at FF).
ENGINE_VIEW_STAGE ?= 6_final
ENGINE_VIEW_ODB    = $(ENGINE_RESULTS)/$(ENGINE_VIEW_STAGE).$(if $(filter 6_final,$(ENGINE_VIEW_STAGE)),gds,odb)

VIEW_CORNERS = slow fast typical
ENGINE_VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/lzd_engine_$(corner).lib)

# The views are written to new/ and a file is copied over only when its content changed, so
# that an unchanged LEF keeps its date and the top's placement stands. The top can then be
# placed and routed on earlier views of the engine, and re-timed on the routed engine's.
define write_views
	@mkdir -p $(3)/new
	$(foreach corner,$(VIEW_CORNERS),$(1) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=views_$(corner) \
	  CORNERS=$(corner) LZD_VIEW_STAGE=$(2) LZD_VIEW_OUT=$(abspath $(3))/new
	)
	for file in $(3)/new/*; do cmp -s $$file $(3)/$${file##*/} || cp $$file $(3)/; done
	touch $(3)/views.stamp
endef

$(VIEWS)/views.stamp: $(ENGINE_VIEW_ODB) flow/views.tcl constraints/lzd_engine.sdc
	$(call write_views,$(ENGINE_ORFS),$(ENGINE_VIEW_STAGE),$(VIEWS))

$(VIEWS)/lzd_engine.lef $(ENGINE_VIEW_LIBS): $(VIEWS)/views.stamp
	@test -f $@

# The top's synthesis reads the engine's port list as a black box, cut from its RTL.
$(VIEWS)/lzd_engine_stub.v: rtl/lzd_engine.v
	@mkdir -p $(VIEWS)
	{ echo "(* blackbox *)"; sed -n '/^module lzd_engine/,/^);/p' $<; echo "endmodule"; } > $@

.PHONY: engine-views
engine-views: $(VIEWS)/lzd_engine.lef $(ENGINE_VIEW_LIBS) $(VIEWS)/lzd_engine_stub.v

# TOP STAGES
$(TOP_RESULTS)/1_synth.odb: $(TOP_RTL) $(VIEWS)/lzd_engine_stub.v flow/synth.tcl | $(VIEWS)/lzd_engine.lef
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	@mkdir -p $(TOP_OUT)
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_OUT)/synth.v
	@touch $@

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(VIEWS)/lzd_engine.lef flow/lzd_top.mk \
    flow/lzd_top.pins.tcl flow/lzd_top.macros.tcl \
    flow/lzd_top.gates.tcl flow/lzd_top.pdn.tcl flow/lzd_top.rc.tcl flow/scan_replace.tcl \
    constraints/lzd_top.sdc constraints/lzd_top.func.sdc
	cp constraints/lzd_top.func.sdc $(TOP_RESULTS)/1_synth.sdc
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/place_repair.tcl
	$(TOP_ORFS) do-place
	cp $@ $(TOP_OUT)/placed.odb

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb flow/cts_pre.tcl flow/cts_post.tcl \
    flow/lzd_top.cts_pre.tcl flow/lzd_top.cts_balance.tcl flow/cts_register_balance.tcl flow/cts_cells.tcl
	$(TOP_ORFS) do-cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb flow/grt_post.tcl flow/hold_fix.tcl
	$(TOP_ORFS) do-grt

$(TOP_RESULTS)/5_route_drt.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULTS)/5_route.odb $@

$(TOP_RESULTS)/5_route_pre_eco.odb: $(TOP_RESULTS)/5_route_drt.odb $(ROUTE_FIX)
	sh flow/route_fix.sh $(TOP_LOGS) $(TOP_RESULTS) $(TOP_ORFS) LZD_CLOCK_SPLIT=$(TOP_CLOCK_SPLIT) \
	  LZD_ROUTE_ALL=1

# The ECO times the top on the engine's latest views.
$(TOP_RESULTS)/5_4_eco.odb: $(TOP_RESULTS)/5_route_pre_eco.odb flow/eco_extract.tcl flow/eco.tcl flow/slew_fix.tcl $(ENGINE_VIEW_LIBS)
	rm -f $(TOP_LOGS)/5_4_eco_extract.log $(TOP_LOGS)/5_4_eco.log
	$(TOP_ORFS) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	  LZD_ECO_IN=5_route_pre_eco.odb
	grep -q "^eco_extract: done" $(TOP_LOGS)/5_4_eco_extract.log
	$(TOP_ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  LZD_ECO_IN=5_route_pre_eco.odb LZD_ECO_OUT=5_4_eco.odb $(TOP_ECO_MARGINS)
	grep -q "^eco: done" $(TOP_LOGS)/5_4_eco.log

# The top's second repair, on its ECO's extraction: pins over the slew limit take a larger
# driver or a repeater, register clock pins and hold are repaired (TOP_ROUTE_REPAIR), and only
# the changed nets are routed again (no split). On run 34 the first repair's full reroute left four pins over the limit on long nets
# (445.5 ps at sign-off), which the ECO's Vt swaps could not bring under. The ECO then runs
# again on the repaired routing.
$(TOP_RESULTS)/5_5_route.odb: $(TOP_RESULTS)/5_4_eco.odb $(ROUTE_FIX) $(ENGINE_VIEW_LIBS)
	LZD_FIX_IN=5_4_eco.odb LZD_FIX_OUT=5_5_route.odb LZD_FIX_STEM=5_5_route_fix \
	  sh flow/route_fix.sh $(TOP_LOGS) $(TOP_RESULTS) $(TOP_ORFS) LZD_SLEW_MARGIN=$(ROUTED_SLEW_MARGIN) \
	  $(TOP_ROUTE_REPAIR)

$(TOP_RESULTS)/5_6_eco.odb: $(TOP_RESULTS)/5_5_route.odb flow/eco_extract.tcl flow/eco.tcl flow/slew_fix.tcl $(ENGINE_VIEW_LIBS)
	rm -f $(TOP_LOGS)/5_6_eco_extract.log $(TOP_LOGS)/5_6_eco.log
	$(TOP_ORFS) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_eco_extract \
	  LZD_ECO_IN=5_5_route.odb
	grep -q "^eco_extract: done" $(TOP_LOGS)/5_6_eco_extract.log
	$(TOP_ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_6_eco \
	  LZD_ECO_IN=5_5_route.odb LZD_ECO_OUT=5_6_eco.odb $(TOP_ECO_MARGINS)
	grep -q "^eco: done" $(TOP_LOGS)/5_6_eco.log
	cp $@ $(TOP_RESULTS)/5_route.odb

# The top's GDS takes the engine's in by its LEF name.
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_6_eco.odb $(ENGINE_RESULTS)/6_final.gds
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds ADDITIONAL_GDS=$(abspath $(ENGINE_RESULTS))/6_final.gds
	cp $(TOP_RESULTS)/6_final.odb $(TOP_OUT)/final.odb
	cp $(TOP_RESULTS)/6_final.gds $(TOP_OUT)/final.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_OUT)/final.v

.PHONY: top-synth top-resynth top-floorplan top-place top-cts top-grt top-route top-eco top-final
top-synth: $(TOP_RESULTS)/1_synth.odb
top-resynth:
	rm -f $(TOP_RESULTS)/1_synth.odb
	$(MAKE) -f flow/flow.mk top-synth
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route_pre_eco.odb
top-eco: $(TOP_RESULTS)/5_6_eco.odb
top-final: $(TOP_RESULTS)/6_final.gds

# HAND-OFF VIEWS
# GDS, abstract LEF, Liberty for each corner, netlist, SPEF and the SDC of each mode as read
# on the routed database, for each level.
HANDOFF   = $(BUILD)/handoff
TOP_VIEWS = $(TOP_OUT)/views

TOP_VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/lzd_top_$(corner).lib)

$(TOP_VIEWS)/views.stamp: $(TOP_RESULTS)/6_final.gds flow/views.tcl constraints/lzd_top.sdc
	$(call write_views,$(TOP_ORFS),6_final,$(TOP_VIEWS))

$(TOP_VIEWS)/lzd_top.lef $(TOP_VIEW_LIBS): $(TOP_VIEWS)/views.stamp
	@test -f $@

define handoff_level
	@mkdir -p $(HANDOFF)/$(1)
	cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/6_final.v $(HANDOFF)/$(1)/$(1).v
	cp $(2)/6_final.spef $(HANDOFF)/$(1)/$(1).spef
	cp $(3)/$(1).lef $(3)/$(1)_slow.lib $(3)/$(1)_fast.lib $(3)/$(1)_typical.lib $(HANDOFF)/$(1)/
	$(foreach mode,func shift,$(4) run RUN_SCRIPT=flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_$(mode) \
	  LZD_MODE=$(mode) LZD_HANDOFF=$(abspath $(HANDOFF))/$(1)
	)
endef

.PHONY: top-views handoff
top-views: $(TOP_VIEWS)/lzd_top.lef $(TOP_VIEW_LIBS)
handoff: $(VIEWS)/lzd_engine.lef $(ENGINE_VIEW_LIBS) $(TOP_VIEWS)/lzd_top.lef $(TOP_VIEW_LIBS)
	$(call handoff_level,lzd_engine,$(ENGINE_RESULTS),$(VIEWS),$(ENGINE_ORFS))
	$(call handoff_level,lzd_top,$(TOP_RESULTS),$(TOP_VIEWS),$(TOP_ORFS))

# FLOW CHECKS
# The flow's 'run' target pipes openroad into tee, which hides its exit status, so each
# check is judged by the last line of its own log. A missing log fails too.
.PHONY: check-engine-flow check-top-flow
check-engine-flow: $(ENGINE_RESULTS)/3_place.odb
	rm -f $(ENGINE_LOGS)/check_placed.log
	$(ENGINE_ORFS) run RUN_SCRIPT=flow/check/placed.tcl RUN_LOG_NAME_STEM=check_placed \
	  LZD_CHECK_DB=$(abspath $<)
	grep -q "^placed check: passed" $(ENGINE_LOGS)/check_placed.log
	! grep -H -E "STA-[0-9]+\] ([a-z ]+ '[^']*' not found|no valid objects)" $(ENGINE_LOGS)/1_synth.log $(ENGINE_LOGS)/2_1_floorplan.log \
	  $(ENGINE_LOGS)/check_placed.log

check-top-flow: $(TOP_RESULTS)/3_place.odb
	rm -f $(TOP_LOGS)/check_placed.log
	$(TOP_ORFS) run RUN_SCRIPT=flow/check/placed.tcl RUN_LOG_NAME_STEM=check_placed \
	  LZD_CHECK_DB=$(abspath $<)
	grep -q "^placed check: passed" $(TOP_LOGS)/check_placed.log
	! grep -H -E "STA-[0-9]+\] ([a-z ]+ '[^']*' not found|no valid objects)" $(TOP_LOGS)/1_synth.log $(TOP_LOGS)/2_1_floorplan.log \
	  $(TOP_LOGS)/check_placed.log

# FLOORPLAN AND SCAN CHECK
.PHONY: check-floorplan check-floorplan-top check-floorplan-selftest
check-floorplan: $(ENGINE_RESULTS)/3_place.odb
	rm -f $(ENGINE_LOGS)/check_floorplan.log
	$(ENGINE_ORFS) run RUN_SCRIPT=flow/check/floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  LZD_CHECK_DB=$(abspath $<)
	grep -q "^floorplan check: passed" $(ENGINE_LOGS)/check_floorplan.log

check-floorplan-top: $(TOP_RESULTS)/3_place.odb
	rm -f $(TOP_LOGS)/check_floorplan.log
	$(TOP_ORFS) run RUN_SCRIPT=flow/check/floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  LZD_CHECK_DB=$(abspath $<)
	grep -q "^floorplan check: passed" $(TOP_LOGS)/check_floorplan.log

# The check must fail on a database with a flipped bank and a moved pin, and on a setting
# that lets the engine route above M5. Those two sessions are expected to fail, so make
# goes on past them and judges their logs.
check-floorplan-selftest: $(ENGINE_RESULTS)/3_place.odb
	rm -f $(ENGINE_LOGS)/selftest_*.log
	$(ENGINE_ORFS) run RUN_SCRIPT=flow/check/spoil.tcl RUN_LOG_NAME_STEM=selftest_spoil \
	  LZD_CHECK_DB=$(abspath $<) LZD_SPOILED_DB=$(abspath $(ENGINE_RESULTS))/selftest_spoiled.odb
	-$(ENGINE_ORFS) run RUN_SCRIPT=flow/check/floorplan.tcl RUN_LOG_NAME_STEM=selftest_layout \
	  LZD_CHECK_DB=$(abspath $(ENGINE_RESULTS))/selftest_spoiled.odb
	grep -q "^floorplan check: [0-9]* failures" $(ENGINE_LOGS)/selftest_layout.log
	grep -q "FAIL: .* stands MX" $(ENGINE_LOGS)/selftest_layout.log
	grep -q "FAIL: pin .* on the north edge" $(ENGINE_LOGS)/selftest_layout.log
	-$(ENGINE_ORFS) run RUN_SCRIPT=flow/check/floorplan.tcl RUN_LOG_NAME_STEM=selftest_setting \
	  LZD_CHECK_DB=$(abspath $<) MAX_ROUTING_LAYER=M7
	grep -q "FAIL: MAX_ROUTING_LAYER is M7" $(ENGINE_LOGS)/selftest_setting.log
	@echo "check-floorplan-selftest: the check failed on every spoiled input"

# EARLY SIGN-OFF
.PHONY: early early-engine early-top
early: early-engine early-top
early-engine: $(ENGINE_RESULTS)/3_place.odb
	$(SIGNOFF) run signoff/lzd_engine.toml --early $(ENGINE_OUT)/placed.odb

early-top: $(TOP_RESULTS)/1_synth.odb
	$(SIGNOFF) run signoff/lzd_top.toml --early $(if $(wildcard $(TOP_OUT)/placed.odb),$(TOP_OUT)/placed.odb,$(TOP_OUT)/synth.v)

# LAYOUT PICTURES
# The viewer skips cells smaller than a pixel, so the picture is drawn large and then scaled
# down. Needs xvfb-run and Python's PIL (Debian: xvfb, python3-pil). IMAGE_STAGE=6_final draws
# the routed level.
IMAGE_STAGE ?= 3_place
IMAGE_NAME   = $(if $(filter 6_final,$(IMAGE_STAGE)),routed,placed)

.PHONY: engine-image top-image
engine-image:
	LZD_IMAGE_DB=$(ENGINE_RESULTS)/$(IMAGE_STAGE).odb LZD_IMAGE_PNG=$(abspath $(ENGINE_OUT))/$(IMAGE_NAME)_full.png \
	  LZD_IMAGE_WIDTH=1100 xvfb-run -a $(OPENROAD) -gui -no_init flow/layout_image.tcl
	/usr/bin/python3 flow/shrink_image.py $(ENGINE_OUT)/$(IMAGE_NAME)_full.png $(ENGINE_OUT)/$(IMAGE_NAME).png 0.6

top-image:
	LZD_IMAGE_DB=$(TOP_RESULTS)/$(IMAGE_STAGE).odb LZD_IMAGE_PNG=$(abspath $(TOP_OUT))/$(IMAGE_NAME)_full.png \
	  LZD_IMAGE_WIDTH=1600 xvfb-run -a $(OPENROAD) -gui -no_init flow/layout_image.tcl
	/usr/bin/python3 flow/shrink_image.py $(TOP_OUT)/$(IMAGE_NAME)_full.png $(TOP_OUT)/$(IMAGE_NAME).png 0.5

# The engine's estimated routing congestion at global route, and the routed wire in its window
# channel against the channel's tracks.
.PHONY: engine-congestion
engine-congestion:
	LZD_IMAGE_DB=$(ENGINE_RESULTS)/5_1_grt.odb LZD_IMAGE_PNG=$(abspath $(ENGINE_OUT))/congestion_full.png \
	  LZD_IMAGE_WIDTH=700 xvfb-run -a $(OPENROAD) -gui -no_init flow/congestion_image.tcl
	/usr/bin/python3 flow/shrink_image.py $(ENGINE_OUT)/congestion_full.png $(ENGINE_OUT)/congestion.png 0.6
	LZD_USAGE_DB=$(ENGINE_RESULTS)/6_final.odb $(OPENROAD) -no_init -exit scripts/channel_usage.tcl \
	  | tee $(ENGINE_OUT)/channel_usage.txt
	grep -c "^channel_usage: M[2-5] " $(ENGINE_OUT)/channel_usage.txt | grep -qx 4

# FUNCTIONAL ECO
# A change after freeze goes from its RTL to a routed, filled and extracted database and GDS
# on the routed database of the revision before it, in build/eco/ECO/LEVEL/ (final.odb,
# final.gds, final.v and synth.v, the netlist that sign-off's equiv compares with):
#   make eco ECO=b_stepping ECO_RTL=build/eco/b_stepping/tree/rtl [ECO_LEVEL=lzd_top]
# ECO_RTL holds the changed RTL; each of its files stands in for the file of rtl/ of the same
# name, and the level is synthesized with its own settings. ECO_NETLIST names a netlist made
# elsewhere instead, and ECO_START another routed database to start from (a later stage, or
# another ECO's result). The ORFS work lies in the variant eco_ECO.
ECO         ?=
ECO_LEVEL   ?= lzd_engine
ECO_RTL     ?=
ECO_OUT      = $(BUILD)/eco/$(ECO)/$(ECO_LEVEL)
ECO_VARIANT  = eco_$(ECO)
ECO_START   ?= $(FLOW_BUILD)/results/asap7/$(ECO_LEVEL)/base/6_final.odb
ECO_NETLIST ?= $(ECO_OUT)/synth.v
ECO_RESULTS  = $(FLOW_BUILD)/results/asap7/$(ECO_LEVEL)/$(ECO_VARIANT)
ECO_LOGS     = $(FLOW_BUILD)/logs/asap7/$(ECO_LEVEL)/$(ECO_VARIANT)
ECO_ORFS     = $(if $(filter lzd_top,$(ECO_LEVEL)),$(TOP_ORFS),$(ENGINE_ORFS)) FLOW_VARIANT=$(ECO_VARIANT)
ECO_GDS_ARGS = $(if $(filter lzd_top,$(ECO_LEVEL)),ADDITIONAL_GDS=$(abspath $(ENGINE_RESULTS))/6_final.gds)
ECO_LEVEL_RTL = $(if $(filter lzd_top,$(ECO_LEVEL)),$(sort $(TOP_RTL)) $(VIEWS)/lzd_engine_stub.v,$(sort $(ENGINE_RTL)))
ECO_VERILOG  = $(foreach file,$(ECO_LEVEL_RTL),$(or $(if $(ECO_RTL),$(wildcard $(ECO_RTL)/$(notdir $(file)))),$(file)))
YOSYS       ?= yosys

.PHONY: eco eco-check-name eco-synth eco-compare eco-edit eco-route eco-timing eco-final eco-report \
  eco-signoff-config eco-signoff
eco: eco-report eco-signoff-config

eco-check-name:
	@test -n "$(ECO)" || { echo "eco: set ECO to the change's name"; exit 1; }

$(ECO_OUT)/synth.v: $(ECO_VERILOG) flow/synth.tcl | eco-check-name
	@test -n "$(ECO_RTL)" || { echo "eco: set ECO_RTL or ECO_NETLIST"; exit 1; }
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) synth VERILOG_FILES='$(ECO_VERILOG)'
	@mkdir -p $(ECO_OUT)
	cp $(ECO_RESULTS)/1_2_yosys.v $@

eco-synth: $(ECO_NETLIST)

# The patched netlist, flat, for the edit session. Module ports become net aliases.
$(ECO_RESULTS)/eco_patch.blif: $(ECO_NETLIST) | eco-check-name
	@mkdir -p $(ECO_RESULTS) $(ECO_OUT)
	$(if $(filter $(ECO_OUT)/synth.v,$(ECO_NETLIST)),,cp $(ECO_NETLIST) $(ECO_OUT)/synth.v)
	$(YOSYS) -q -p "read_verilog $<; hierarchy -top $(ECO_LEVEL); setattr -mod -unset keep_hierarchy *; \
	  flatten -separator /; opt_clean; write_blif -cname -conn -noalias -true - \$$true \
	  -false - \$$false -undef - \$$undef $@"

# The start database and its SDC are copied into the variant, which the flow's scripts read.
$(ECO_RESULTS)/5_eco_start.odb: $(ECO_START) | eco-check-name
	@mkdir -p $(ECO_RESULTS)
	cp $(ECO_START) $@
	cp $(dir $(ECO_START))5_route.sdc $(ECO_RESULTS)/5_route.sdc

# Compares the start database with the netlist and fails on any difference: with the level's
# own synthesized netlist as ECO_NETLIST it must pass.
eco-compare: $(ECO_RESULTS)/eco_patch.blif $(ECO_RESULTS)/5_eco_start.odb
	rm -f $(ECO_LOGS)/5_eco_compare.log
	$(ECO_ORFS) run RUN_SCRIPT=flow/eco_functional.tcl RUN_LOG_NAME_STEM=5_eco_compare \
	  LZD_ECO_NAME=$(ECO) LZD_ECO_START=5_eco_start.odb LZD_ECO_NETLIST=$(abspath $<) LZD_ECO_APPLY=0
	grep -q "^eco_functional: the database matches the patched netlist" $(ECO_LOGS)/5_eco_compare.log

$(ECO_RESULTS)/5_eco_edit.odb: $(ECO_RESULTS)/eco_patch.blif $(ECO_RESULTS)/5_eco_start.odb flow/eco_functional.tcl
	rm -f $(ECO_LOGS)/5_eco_edit.log
	$(ECO_ORFS) run RUN_SCRIPT=flow/eco_functional.tcl RUN_LOG_NAME_STEM=5_eco_edit \
	  LZD_ECO_NAME=$(ECO) LZD_ECO_START=5_eco_start.odb LZD_ECO_NETLIST=$(abspath $<) LZD_ECO_OUT=5_eco_edit.odb
	grep -q "^eco_functional: done" $(ECO_LOGS)/5_eco_edit.log

# The router can stop with DRT-1231 on a pin of a net that the edit did not touch; the pin's
# net then loses its wires too and the session starts again, six tries at most (as in
# flow/route_fix.sh). The session's exit status is hidden by the flow's tee, so its log decides.
$(ECO_RESULTS)/5_eco_routed.odb: $(ECO_RESULTS)/5_eco_edit.odb flow/eco_functional_route.tcl
	rm -f $(ECO_RESULTS)/eco_route_pins.txt $(ECO_LOGS)/5_eco_route_*.log
	for try in 1 2 3 4 5 6; do \
	  log=$(ECO_LOGS)/5_eco_route_$$try.log; \
	  $(ECO_ORFS) run RUN_SCRIPT=flow/eco_functional_route.tcl RUN_LOG_NAME_STEM=5_eco_route_$$try \
	    LZD_ROUTE_IN=5_eco_edit.odb LZD_ROUTE_OUT=5_eco_routed.odb LZD_ROUTE_PINS=eco_route_pins.txt || true; \
	  if grep -q "^eco_functional_route: done" $$log; then exit 0; fi; \
	  pin=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log | tail -n 1); \
	  if [ -z "$$pin" ]; then echo "eco: routing stopped on try $$try (see $$log)" >&2; exit 1; fi; \
	  echo "eco: try $$try stopped on DRT-1231 at $$pin; its net is routed again"; \
	  echo "$$pin" >> $(ECO_RESULTS)/eco_route_pins.txt; \
	done; exit 1

# The level's timing ECO (Vt swaps only, flow/eco.tcl) then works on the routed change as on the
# base's routed repair. New cells enter at synthesis sizes and RVT, and on the engine's trial
# one XNOR2 left its path at -61 ps at SS.
ECO_MARGINS = $(if $(filter lzd_top,$(ECO_LEVEL)),$(TOP_ECO_MARGINS),$(ENGINE_ECO_MARGINS))
$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_eco_routed.odb flow/eco_extract.tcl flow/eco.tcl flow/slew_fix.tcl
	rm -f $(ECO_LOGS)/5_eco_timing_extract.log $(ECO_LOGS)/5_eco_timing.log
	$(ECO_ORFS) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_eco_timing_extract \
	  LZD_ECO_IN=5_eco_routed.odb
	grep -q "^eco_extract: done" $(ECO_LOGS)/5_eco_timing_extract.log
	$(ECO_ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_eco_timing \
	  LZD_ECO_IN=5_eco_routed.odb LZD_ECO_OUT=5_route.odb $(ECO_MARGINS)
	grep -q "^eco: done" $(ECO_LOGS)/5_eco_timing.log

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds $(ECO_GDS_ARGS)
	cp $(ECO_RESULTS)/6_final.odb $(ECO_OUT)/final.odb
	cp $(ECO_RESULTS)/6_final.gds $(ECO_OUT)/final.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_OUT)/final.v

eco-edit: $(ECO_RESULTS)/5_eco_edit.odb
eco-route: $(ECO_RESULTS)/5_eco_routed.odb
eco-timing: $(ECO_RESULTS)/5_route.odb
eco-final: $(ECO_RESULTS)/6_final.gds

# Setup and hold before and after on the ECO's extraction (flow/eco_extract.tcl), with the
# counts of cells and nets, as a table at the end of 6_eco_report.log and in eco_report.txt.
$(ECO_OUT)/eco_report.txt: $(ECO_RESULTS)/6_final.gds flow/eco_functional_report.tcl flow/eco_extract.tcl
	rm -f $(ECO_LOGS)/6_eco_*.log
	$(ECO_ORFS) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=6_eco_start_extract \
	  LZD_ECO_IN=5_eco_start.odb LZD_SPEF_OUT=eco_start.spef
	grep -q "^eco_extract: done" $(ECO_LOGS)/6_eco_start_extract.log
	$(ECO_ORFS) run RUN_SCRIPT=flow/eco_functional_report.tcl RUN_LOG_NAME_STEM=6_eco_start_report \
	  LZD_REPORT_DB=5_eco_start.odb LZD_REPORT_SPEF=eco_start.spef LZD_REPORT_SIDE=start
	grep -q "^eco_functional_report: done" $(ECO_LOGS)/6_eco_start_report.log
	$(ECO_ORFS) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=6_eco_final_extract \
	  LZD_ECO_IN=6_final.odb LZD_SPEF_OUT=eco_final.spef
	grep -q "^eco_extract: done" $(ECO_LOGS)/6_eco_final_extract.log
	$(ECO_ORFS) run RUN_SCRIPT=flow/eco_functional_report.tcl RUN_LOG_NAME_STEM=6_eco_report \
	  LZD_REPORT_DB=6_final.odb LZD_REPORT_SPEF=eco_final.spef LZD_REPORT_SIDE=final \
	  LZD_ECO_NAME=$(ECO)
	grep -q "^eco_functional_report: done" $(ECO_LOGS)/6_eco_report.log
	sed -n '/^ECO $(ECO) on/,/^eco_functional_report: done/p' $(ECO_LOGS)/6_eco_report.log > $@

eco-report: $(ECO_OUT)/eco_report.txt

# SIGN-OFF OF AN ECO
# The level's configuration with [files] on the ECO's netlist, database and GDS, and a [frozen]
# table on the start database. The removed cells and the new flops are its exceptions.
$(ECO_OUT)/signoff.toml: signoff/$(ECO_LEVEL).toml $(ECO_RESULTS)/5_eco_edit.odb
	sed -e '1a name = "$(ECO_LEVEL)-eco-$(ECO)"' \
	  -e '/^\(synth\|odb\|gds\) = /s|build/$(ECO_LEVEL)/|$(ECO_OUT)/|' $< > $@
	{ echo; echo "[frozen]"; echo 'start = "$(ECO_START)"'; \
	  echo 'keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]'; \
	  echo "except = [$$(sed -e 's/\\/\\\\/g' -e 's/.*/"&"/' $(ECO_RESULTS)/eco_frozen_except.txt | paste -sd, -)]"; \
	  echo 'reason = "cells that the ECO $(ECO) removes, and flops that it adds to the clock tree"'; } >> $@
	$(SIGNOFF) validate $@

eco-signoff-config: $(ECO_OUT)/signoff.toml

# Each set of checks gets its own folder.
ECO_CHECKS ?= routing,placement,equiv,frozen
eco_comma  := ,
eco-signoff: $(ECO_OUT)/signoff.toml
	ulimit -v 30000000; $(SIGNOFF) run $< --only $(ECO_CHECKS) -j 1 \
	  --out $(SIGNOFF_OUT)/eco-$(ECO)-$(ECO_LEVEL)-$(subst $(eco_comma),-,$(ECO_CHECKS))
