RAST_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RAST_FLOW := $(RAST_HOME)/flow

export PLATFORM = asap7
export DESIGN_NAME = rast_tile
export DESIGN_NICKNAME = rast_tile

# SOURCES AND CONSTRAINTS
export SYNTH_HDL_FRONTEND = slang
# Every storage array is built of clock-gated registers, so no memory is
# inferred. Yosys cannot map an array whose elements are assigned one by one.
export SYNTH_SLANG_ARGS = --no-implicit-memories
export VERILOG_FILES = $(sort $(wildcard $(RAST_HOME)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(RAST_HOME)/rtl/tile/*.sv))
export SDC_FILE = $(RAST_FLOW)/constraints/rast_tile_func.sdc
export RAST_SDC_FILE = $(SDC_FILE)

# LIBRARIES AND CORNERS
# LVT comes first, so flops and clock buffers are LVT. The typical corner
# serves only the tile's timing views.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# SYNTHESIS
# The stock adder map (FAx1, HAxp5) and the coarse ABC pass give slow
# arithmetic at this clock, so both are left out.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 888.9

# FLOORPLAN
# The outline was frozen with the RTL, sized for 58% starting utilization with
# every flop counted as its scan twin. The outline script reports the
# utilization that the current netlist gives in it.
export DIE_AREA = 0 0 124.902 125.010
export CORE_AREA = 1.08 1.08 123.822 123.930
export RAST_UTILIZATION = 58
export PRE_FLOORPLAN_TCL = $(RAST_FLOW)/scripts/tile_outline.tcl
export FOOTPRINT_TCL = $(RAST_FLOW)/scripts/tile_pins.tcl
export POST_FLOORPLAN_TCL = $(RAST_FLOW)/scripts/scan_replace.tcl
export PDN_TCL = $(RAST_FLOW)/scripts/tile_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export RAST_SCAN_CHAINS = clk scan_en_q 0 7
export RAST_SCAN_BUFFER = BUFx2_ASAP7_75t_R
export POST_GLOBAL_PLACE_TCL = $(RAST_FLOW)/scripts/scan_stitch.tcl
export PRE_RESIZE_TCL = $(RAST_FLOW)/scripts/resize_fanout.tcl
export POST_DETAIL_PLACE_TCL = $(RAST_FLOW)/scripts/place_repair.tcl
export PLACE_DENSITY = 0.68

# CLOCK TREE AND REPAIR
# Port budgets follow the built tree, so the constraints are read again after
# the tree, ahead of timing repair.
export HOLD_SLACK_MARGIN = 15
# Flat timing read hold behind a tile input up to 18.6 ps below the tile alone
# at FF (r09), so the flow holds the inputs 20 ps above their budget.
export RAST_INPUT_HOLD_MARGIN = 20
export SKIP_CTS_REPAIR_TIMING = 1
# Clock wires are estimated on M5 while the tree is built (tile_pre_cts.tcl),
# and on M3 after it (post_cts.tcl), for the useful skew step and repair: the
# global router keeps the tree's upper nets on upper layers but routes the
# nets into registers and gates on M2 to M4, as signals. On one placement
# (r16), global routing read -16.0 ps on 32 endpoints after its repair with
# M3 after the tree, against -47.8 ps on 63 with M5 throughout.
export PRE_CTS_TCL = $(RAST_FLOW)/scripts/tile_pre_cts.tcl
export RAST_POST_CTS_CLOCK_LAYER ?= M3
# No leaf net spans more than this (um, half perimeter); 0 leaves them.
export RAST_CLOCK_LEAF_SPAN ?= 40
export POST_CTS_TCL = $(RAST_FLOW)/scripts/post_cts.tcl
# Clock gates whose registers capture failing paths get delay buffers, within
# the slack of the paths that leave them (gate_skew.tcl).
export RAST_GATE_SKEW ?= 1

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(RAST_FLOW)/scripts/tile_global_route.tcl
# Global routing repairs hold to HOLD_SLACK_MARGIN, as the tree stage does.
# A margin of 30 ps there did not converge: on r15's tree (r16) hold repair
# stayed at -12.1 ps on u_left_edge.back_slope[3] while it went on adding
# buffers elsewhere (7,666 after 78 min). At a margin of 15 ps the same
# repair ended at +15.0 ps with 397 buffers, back_slope[3] at +26.8 ps with
# four of them and 626 ps of setup slack. r13's routed shift hold (-5.3 ps at
# FF) is left to the ECO stage after routing.
# Antenna repair runs after global routing and again after detailed routing.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export SKIP_REPORT_METRICS = 1

# FINAL REPORT
# The Vt recovery stage's swaps are applied to the filled database.
export PRE_FINAL_REPORT_TCL = $(RAST_FLOW)/scripts/vt_apply.tcl
