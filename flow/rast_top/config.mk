RAST_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RAST_FLOW := $(RAST_HOME)/flow

export PLATFORM = asap7
export DESIGN_NAME = rast_top
export DESIGN_NICKNAME = rast_top

# SOURCES AND CONSTRAINTS
# The tiles are hardened macros, read from their abstract and timing views.
export SYNTH_HDL_FRONTEND = slang
# Every storage array is built of clock-gated registers, so no memory is
# inferred. Yosys cannot map an array whose elements are assigned one by one.
export SYNTH_SLANG_ARGS = --no-implicit-memories
export VERILOG_FILES = $(sort $(wildcard $(RAST_HOME)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(RAST_HOME)/rtl/top/*.sv))
export SDC_FILE = $(RAST_FLOW)/constraints/rast_top_func.sdc
export RAST_SDC_FILE = $(SDC_FILE)

# MACROS
# Synthesis, floorplan and placement read the placed tile's views, so that
# they run beside the tile's routing, and every later stage reads the routed
# tile's timing views through the corners' lists. The abstracts of the two are
# equal, and the early files are the stages' make prerequisites, so the routed
# tile's views do not send the top back to synthesis.
export RAST_TILE_VIEWS ?= $(WORK_HOME)/results/asap7/rast_tile/base
export RAST_TILE_EARLY ?= $(WORK_HOME)/tile-early
RAST_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(RAST_TILE_EARLY)/rast_tile.lef
export ADDITIONAL_LIBS = $(RAST_SRAM_LIB) $(RAST_TILE_EARLY)/rast_tile_slow.lib
# The platform's SRAM has an abstract and no layout, so it stays empty in the GDS.
export ADDITIONAL_GDS = $(RAST_TILE_VIEWS)/6_final.gds
export GDS_ALLOW_EMPTY = fakeram_256x128

# CI's early check synthesizes the top alone, with the tile a black box read
# from its RTL, so that no tile views are needed.
ifeq ($(RAST_TILE_BLACKBOX),1)
export VERILOG_FILES += $(sort $(wildcard $(RAST_HOME)/rtl/tile/*.sv))
export SYNTH_BLACKBOXES = rast_tile
export ADDITIONAL_LIBS = $(RAST_SRAM_LIB)
endif

# LIBRARIES AND CORNERS
# LVT comes first, so flops and clock buffers are LVT. The SRAM has only a
# typical view, which serves both corners.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RAST_SRAM_LIB) $(RAST_TILE_VIEWS)/rast_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RAST_SRAM_LIB) $(RAST_TILE_VIEWS)/rast_tile_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(RAST_SRAM_LIB) $(RAST_TILE_VIEWS)/rast_tile_typical.lib

# SYNTHESIS
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 888.9

# FLOORPLAN
# The outline was frozen with the RTL: two stacks of four tiles and four SRAMs
# with their feeder strips, and a centre strip for the spine's logic at 50%.
export DIE_AREA = 0 0 328.158 511.110
export CORE_AREA = 2.16 2.16 325.998 508.950
export RAST_CHANNEL_MIN = 2.16
export RAST_CHANNEL_MAX = 12
export RAST_FEEDER_STRIP = 10.0
export RAST_TILE_KEEPOUT = 1.08
export RAST_STRAP_PERIOD = 9.6
export PRE_FLOORPLAN_TCL = $(RAST_FLOW)/scripts/top_outline.tcl
export FOOTPRINT_TCL = $(RAST_FLOW)/scripts/top_pins.tcl
export POST_FLOORPLAN_TCL = $(RAST_FLOW)/scripts/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(RAST_FLOW)/scripts/top_macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(RAST_FLOW)/scripts/top_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export RAST_SCAN_CHAINS = clk scan_en_core_q 64 71 fab_clk scan_en_fab_q 72 73
export RAST_SCAN_BUFFER = BUFx2_ASAP7_75t_R
export POST_GLOBAL_PLACE_TCL = $(RAST_FLOW)/scripts/scan_stitch.tcl
export PRE_RESIZE_TCL = $(RAST_FLOW)/scripts/resize_fanout.tcl
export POST_DETAIL_PLACE_TCL = $(RAST_FLOW)/scripts/place_repair.tcl
export PLACE_DENSITY = 0.60

# REPAIR MARGINS
# Slew is repaired to 70% of the limit, since routed wires came out longer
# than the flow's estimate (0.466 ns against 0.32 in r09; 0.342 ns on 11 pins
# in r12, repaired to 80%). The margin takes effect only with the limit
# stated in the flow's constraints.
export SLEW_MARGIN = 30

# CLOCK TREE AND REPAIR
# The tree builder puts the clock gates on its macro tree and clusters them
# four at a time over about 250 um, which left the gated flops late. Clusters
# of up to eight within 50 um kept the registers within 58 ps (P1 to P99).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -macro_clustering_size 8 -macro_clustering_max_diameter 50
export HOLD_SLACK_MARGIN = 15
# Repair aims 20 ps above zero setup slack, since r12's routed and extracted
# top read setup 22 ps below global routing's figure on the feeders' flags.
export SETUP_SLACK_MARGIN = 20
# Flat timing read hold at the top's inputs 2.9 ps below the top alone at FF
# (r09), so the flow holds them 5 ps above their budget.
export RAST_INPUT_HOLD_MARGIN = 5
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(RAST_FLOW)/scripts/top_pre_cts.tcl
# The ungated registers on the core clock's port paths that the tree clocks
# over 25 ps after the registers' mean are fed apart and held to it, and no
# leaf net spans more than 40 um (half perimeter), for clock slew at TT.
export RAST_PORT_CLOCKS ?= clk
export RAST_PORT_WINDOW ?= 25
export RAST_CLOCK_LEAF_SPAN ?= 40
export POST_CTS_TCL = $(RAST_FLOW)/scripts/top_post_cts.tcl
# The ECO stage after routing sets the feeds' delay buffers again on the
# routed timing (eco_clock_trim.tcl).
export RAST_ECO_CLOCK_TRIM = 1

# ROUTING
# Global routing repairs hold to HOLD_SLACK_MARGIN, as the tree stage does.
# A margin of 30 ps there stalled the tile's hold repair
# (rast_tile/config.mk), so the top does not use it either. r12's routed top
# read -8.6 ps at FF from row_ready, where global routing had left +15 ps;
# that miss is left to the ECO stage after routing.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export SKIP_REPORT_METRICS = 1

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(RAST_FLOW)/scripts/top_final_report.tcl
