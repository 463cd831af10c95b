export DESIGN_NAME     = lzd_top
export DESIGN_NICKNAME = lzd_top
export PLATFORM        = asap7

# SOURCES
# The engine comes in as a hardened block, so its RTL stays out of this synthesis.
LZD_ENGINE_ONLY = rtl/lzd_engine.v rtl/lzd_range_decoder.v rtl/lzd_prob_store.v rtl/lzd_sequencer.v \
  rtl/lzd_copier.v rtl/lzd_window.v
LZD_VIEWS ?= build/lzd_engine/views
export VERILOG_FILES = $(filter-out $(LZD_ENGINE_ONLY),$(sort $(wildcard rtl/*.v))) $(LZD_VIEWS)/lzd_engine_stub.v
export SDC_FILE      = constraints/lzd_top.func.sdc

# Synthesis sees the engine as a black box from its port list. Only the placer and the
# timer read its views.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(LZD_VIEWS)/lzd_engine.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# CORNERS
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(LZD_VIEWS)/lzd_engine_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(LZD_VIEWS)/lzd_engine_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(LZD_VIEWS)/lzd_engine_typical.lib
export ASAP7_USE_VT   = RVT LVT SLVT
export LAYER_PARASITICS_FILE = flow/lzd_top.rc.tcl

# SYNTHESIS
export SYNTH_SCRIPT           = flow/synth.tcl
export SYNTH_ARGS             = -noabc
export SYNTH_HIERARCHICAL     = 0
export SYNTH_HARD_BLOCKS      = lzd_engine
export SYNTH_DONT_USE_CELLS   = *_ASAP7_75t_SL
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 1111

# FLOORPLAN
# Two engines on each side of a 64 um spine, 11.88 um channels, and a 10.8 um channel between
# the engine rows that carries the APB nets from the west edge.
export LZD_ENGINE_WIDTH  ?= 155.088
export LZD_ENGINE_HEIGHT ?= 233.28
export LZD_CHANNEL       ?= 11.88
export LZD_SPINE         ?= 63.936
export LZD_ROW_CHANNEL   ?= 10.8
LZD_TOP_WIDTH  := $(shell echo "2 * $(LZD_ENGINE_WIDTH) + 2 * $(LZD_CHANNEL) + $(LZD_SPINE)" | bc)
LZD_TOP_HEIGHT := $(shell echo "2 * $(LZD_ENGINE_HEIGHT) + $(LZD_ROW_CHANNEL)" | bc)

# The core stands eight sites in from the west and east edges and two rows from the north
# and south edges, so the rails end inside it. The engines sit on the first M4 track row
# above the core's edge.
export DIE_AREA  := 0 0 $(shell echo "$(LZD_TOP_WIDTH) + 0.864" | bc) $(shell echo "$(LZD_TOP_HEIGHT) + 1.35" | bc)
export CORE_AREA := 0.432 0.54 $(shell echo "$(LZD_TOP_WIDTH) + 0.432" | bc) $(shell echo "$(LZD_TOP_HEIGHT) + 0.81" | bc)

export FOOTPRINT_TCL       = flow/lzd_top.pins.tcl
export MACRO_PLACEMENT_TCL = flow/lzd_top.macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export POST_FLOORPLAN_TCL  = flow/scan_replace.tcl
export POST_TAPCELL_TCL    = flow/lzd_top.gates.tcl
export PDN_TCL             = flow/lzd_top.pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# PLACEMENT
export LZD_SCAN_PORTS                = 16 17 18 19
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL         = flow/place_repair.tcl
export LZD_FLOW_TEST_FREE            = 1
export PLACE_DENSITY                 = 0.60

# TIMING REPAIR
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 20
export TNS_END_PERCENT    = 100

# CLOCK TREE
# As in the engine: SRAM clock pins off the tree and back on with their own drivers, timing
# repaired on the SDC read again once the tree is built. The engines' clock pins are sinks
# whose insertion delay comes from their timing views.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = flow/lzd_top.cts_pre.tcl
export LZD_CTS_BALANCE_TCL    = flow/lzd_top.cts_balance.tcl
# The SRAMs' own buffers are fed from two buffers above the leaf next to them (cts_register_balance.tcl).
export LZD_SRAM_CLIMB         = 2
export POST_CTS_TCL           = flow/cts_post.tcl
export LZD_SDC                = constraints/lzd_top.func.sdc
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
# The setup repair after the tree cycled for over an hour at -24 ps (run 13): bound it.
export LZD_REPAIR_MAX_ITERATIONS = 400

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
