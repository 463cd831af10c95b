export DESIGN_NAME     = lzd_engine
export DESIGN_NICKNAME = lzd_engine
export PLATFORM        = asap7

# SOURCES
LZD_TOP_ONLY = rtl/lzd_top.v rtl/lzd_input_buffer.v rtl/lzd_dispatcher.v rtl/lzd_merger.v rtl/lzd_apb_regs.v
export VERILOG_FILES = $(filter-out $(LZD_TOP_ONLY),$(sort $(wildcard rtl/*.v)))
export SDC_FILE      = constraints/lzd_engine.func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# CORNERS
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT   = RVT LVT SLVT

# SYNTHESIS
export SYNTH_SCRIPT           = flow/synth.tcl
export SYNTH_ARGS             = -noabc
export SYNTH_HIERARCHICAL     = 1
export SYNTH_DONT_USE_CELLS   = *_ASAP7_75t_SL
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 1111

# FLOORPLAN
# Outline of 3:2, long edge vertical, at 46% of the cells, taps and banks of RTL freeze
# (16,452 um2, runs 21 and 22): 359 sites of 0.432 um by 432 rows of 0.54 um (doc/plan.rst).
export LZD_ENGINE_WIDTH  ?= 155.088
export LZD_ENGINE_HEIGHT ?= 233.28
export DIE_AREA  = 0 0 $(LZD_ENGINE_WIDTH) $(LZD_ENGINE_HEIGHT)
# The core stands two rows and eight sites in from the die edge, so the rails end inside it
# and the supply pins are the M5 straps alone.
export CORE_AREA := 0.432 0.54 $(shell echo "$(LZD_ENGINE_WIDTH) - 0.432" | bc) $(shell echo "$(LZD_ENGINE_HEIGHT) - 0.54" | bc)

export FOOTPRINT_TCL       = flow/lzd_engine.pins.tcl
export MACRO_PLACEMENT_TCL = flow/lzd_engine.macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export POST_FLOORPLAN_TCL  = flow/scan_replace.tcl
export PDN_TCL             = flow/lzd_engine.pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5

# PLACEMENT
export LZD_SCAN_PORTS                = 0 1 2 3
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL         = flow/place_repair.tcl
export LZD_FLOW_TEST_FREE            = 1
export PLACE_DENSITY                 = 0.55

# TIMING REPAIR
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 20
export TNS_END_PERCENT    = 100

# CLOCK TREE
# The tree is built on estimated M5 wires with the SRAM clock pins taken off (cts_pre.tcl),
# which get their own drivers afterwards, and without the tree builder's latency padding
# (lzd_engine.cts_pre.tcl); the branches are then balanced on the timer's arrivals
# (lzd_engine.cts_balance.tcl), and timing is repaired once the SDC has been read again with
# the tree built (cts_post.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = flow/lzd_engine.cts_pre.tcl
export LZD_CTS_BALANCE_TCL    = flow/lzd_engine.cts_balance.tcl
export POST_CTS_TCL           = flow/cts_post.tcl
export LZD_SDC                = constraints/lzd_engine.func.sdc
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R

# GLOBAL ROUTE
# No repair at global route: with it, the flow's incremental global route after the repair
# ran over two hours on the engine (run 12). What the tree's repair leaves is closed by ECO
# on the routed database.
export SKIP_INCREMENTAL_REPAIR = 1
# Slew, capacitance and fanout are still repaired on the global routes (grt_post.tcl).
export POST_GLOBAL_ROUTE_TCL   = flow/grt_post.tcl

# GDS
# The kit's SRAM has a LEF and no layout, so its cell stays empty in the stream.
export GDS_ALLOW_EMPTY = fakeram_256x128
