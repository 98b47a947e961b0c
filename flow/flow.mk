FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(abspath $(FLOW_DIR)/../build/flow)
FLOW_CORES ?= 8
TILE_CORES ?= $(FLOW_CORES)
TOP_CORES ?= $(FLOW_CORES)

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 is barred because it has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ORFS runs one target at a time, since a parallel make from above would start
# a stage before its inputs exist.
ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) WORK_HOME=$(FLOW_WORK) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'
ORFS_TILE = $(ORFS) NUM_CORES=$(TILE_CORES) DESIGN_CONFIG=$(FLOW_DIR)/rast_tile/config.mk
ORFS_TOP = $(ORFS) NUM_CORES=$(TOP_CORES) DESIGN_CONFIG=$(FLOW_DIR)/rast_top/config.mk

# Each stage in turn, with its start and end in the log. A stage whose results
# are current ends at once.
FLOW_ROUTE_STAGES = synth floorplan place cts grt route
define flow_stages
for stage in $(2); do \
  echo "stage $(1) $$stage start $$(date '+%F %T')"; \
  $(3) $$stage || exit 1; \
  echo "stage $(1) $$stage end $$(date '+%F %T')"; \
done
endef
define flow_step
echo "stage $(1) $(2) start $$(date '+%F %T')"; \
$(3) || exit 1; \
echo "stage $(1) $(2) end $$(date '+%F %T')"
endef

TILE_RESULTS = $(FLOW_WORK)/results/asap7/rast_tile/base
TOP_RESULTS = $(FLOW_WORK)/results/asap7/rast_top/base
TILE_REPORTS = $(FLOW_WORK)/reports/asap7/rast_tile/base
TOP_REPORTS = $(FLOW_WORK)/reports/asap7/rast_top/base

# TILE
.PHONY: flow-tile-synth flow-tile-floorplan flow-tile-global-place flow-tile-place
.PHONY: flow-tile-final flow-tile-abstract flow-tile-check flow-tile-report flow-tile-ci-checks flow-tile-image flow-tile-clock-report flow-tile-clean
flow-tile-synth:
	$(ORFS_TILE) synth

flow-tile-floorplan:
	$(ORFS_TILE) floorplan

flow-tile-global-place:
	$(ORFS_TILE) 3_3_place_gp

flow-tile-place:
	$(ORFS_TILE) place

# Routing, the ECO after routing, fill, Vt recovery, then the final report and
# the GDS
flow-tile-final: flow-tile-place
	$(call flow_stages,rast_tile,$(FLOW_ROUTE_STAGES),$(ORFS_TILE))
	$(if $(filter-out 0,$(TILE_ECO_ROUNDS)),$(call flow_step,rast_tile,eco,$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk $(TILE_RESULTS)/5_4_eco.odb))
	$(call flow_step,rast_tile,fill,$(ORFS_TILE) 6_1_fill $(TILE_RESULTS)/6_1_fill.sdc)
	$(call flow_step,rast_tile,vt,$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk $(TILE_RESULTS)/6_1_vt_swaps.txt)
	$(call flow_step,rast_tile,finish,$(ORFS_TILE) finish)
	$(call flow_step,rast_tile,vt-check,$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk $(TILE_REPORTS)/vt_after.txt || echo "FAIL vt-check rast_tile: make check-vt-stage reports it")

# Each timing view is written in a session of its own corner, so that the fast
# view does not get the slow corner's clock-to-output. The views come from the
# routed tile with its extracted parasitics. The abstract's obstructions take
# one fixed box, so that a top placed against an earlier abstract matches the
# final one: the die's full height, and from the core's west edge, since only
# the pins lie west of it.
TILE_OBS_BOX = 1.08 0 124.902 125.01
LEF_OBSTRUCTION = python3 $(FLOW_DIR)/scripts/lef_obstruction.py

flow-tile-abstract: flow-tile-final
	@echo "stage rast_tile views start $$(date '+%F %T')"
	$(ORFS_TILE) do-generate_abstract CORNERS=slow
	$(ORFS_TILE) do-generate_abstract CORNERS=typical
	$(ORFS_TILE) do-generate_abstract CORNERS=fast
	$(LEF_OBSTRUCTION) $(TILE_RESULTS)/rast_tile.lef --box $(TILE_OBS_BOX)
	@echo "stage rast_tile views end $$(date '+%F %T')"

# EARLY TILE VIEWS
# The top's synthesis, floorplan and placement read views of the placed tile,
# so that they run beside the tile's tree and routing. The top's tree and
# later stages read the routed tile's views. Both abstracts take the fixed
# obstruction box, so they must be equal, and flow-top-final compares them.
TILE_EARLY = $(FLOW_WORK)/tile-early
.PHONY: flow-tile-early-abstract
flow-tile-early-abstract: flow-tile-place
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk $(TILE_EARLY)/rast_tile.lef

$(TILE_EARLY)/rast_tile.lef: $(TILE_RESULTS)/3_place.odb
	@echo "stage rast_tile early-views start $$(date '+%F %T')"
	rm -rf $(TILE_EARLY).part
	mkdir -p $(TILE_EARLY).part
	for corner in slow typical fast; do \
	  $(ORFS_TILE) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=$$corner || exit 1; \
	  mv $(TILE_RESULTS)/rast_tile_$$corner.lib $(TILE_EARLY).part/ || exit 1; \
	done
	mv $(TILE_RESULTS)/rast_tile.lef $(TILE_EARLY).part/
	$(LEF_OBSTRUCTION) $(TILE_EARLY).part/rast_tile.lef --box $(TILE_OBS_BOX)
	rm -rf $(TILE_EARLY)
	mv $(TILE_EARLY).part $(TILE_EARLY)
	@echo "stage rast_tile early-views end $$(date '+%F %T')"

flow-tile-check:
	$(ORFS_TILE) run RUN_SCRIPT=$(FLOW_DIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

flow-tile-report:
	$(ORFS_TILE) run RUN_SCRIPT=$(FLOW_DIR)/scripts/place_report.tcl RUN_LOG_NAME_STEM=place_report

flow-tile-ci-checks:
	$(ORFS_TILE) run RUN_SCRIPT=$(FLOW_DIR)/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks

flow-tile-image:
	mkdir -p $(FLOW_WORK)/images
	RAST_IMAGE=$(FLOW_WORK)/images/rast_tile_place.png \
	  $(ORFS_TILE) run RUN_SCRIPT=$(FLOW_DIR)/scripts/layout_image.tcl RUN_LOG_NAME_STEM=layout_image

# Insertion delay and skew at the registers, on the tree's database or a later one
RAST_CLOCK_STAGE ?= 4_cts
flow-tile-clock-report:
	$(ORFS_TILE) run RUN_SCRIPT=$(FLOW_DIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report RAST_CLOCK_STAGE=$(RAST_CLOCK_STAGE)

flow-tile-clean:
	$(ORFS_TILE) clean_all

# TOP
.PHONY: flow-top-synth flow-top-synth-only flow-top-floorplan flow-top-global-place flow-top-place flow-top-final
.PHONY: flow-top-check flow-top-ci-checks flow-top-report flow-top-image flow-top-clock-report flow-top-clean
ORFS_TOP_EARLY = $(ORFS_TOP) RAST_TILE_VIEWS=$(TILE_EARLY)

flow-top-synth: flow-tile-early-abstract
	$(ORFS_TOP_EARLY) synth

# The top's netlist alone, for CI's early check, with the tile a black box.
flow-top-synth-only:
	$(ORFS_TOP) RAST_TILE_BLACKBOX=1 do-yosys-canonicalize do-yosys

flow-top-floorplan: flow-tile-early-abstract
	$(ORFS_TOP_EARLY) floorplan

flow-top-global-place: flow-tile-early-abstract
	$(ORFS_TOP_EARLY) 3_3_place_gp

flow-top-place: flow-tile-early-abstract
	$(call flow_stages,rast_top,synth floorplan place,$(ORFS_TOP_EARLY))

flow-top-final: flow-top-place flow-tile-abstract
	cmp $(TILE_EARLY)/rast_tile.lef $(TILE_RESULTS)/rast_tile.lef
	$(call flow_stages,rast_top,cts grt route,$(ORFS_TOP))
	$(if $(filter-out 0,$(TOP_ECO_ROUNDS)),$(call flow_step,rast_top,eco,$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk $(TOP_RESULTS)/5_4_eco.odb))
	$(call flow_step,rast_top,fill,$(ORFS_TOP) 6_1_fill $(TOP_RESULTS)/6_1_fill.sdc)
	$(call flow_step,rast_top,vt,$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk $(TOP_RESULTS)/6_1_vt_swaps.txt)
	$(call flow_step,rast_top,finish,$(ORFS_TOP) finish)
	$(call flow_step,rast_top,vt-check,$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk $(TOP_REPORTS)/vt_after.txt || echo "FAIL vt-check rast_top: make check-vt-stage reports it")

flow-top-check:
	$(ORFS_TOP) run RUN_SCRIPT=$(FLOW_DIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

flow-top-ci-checks:
	$(ORFS_TOP) run RUN_SCRIPT=$(FLOW_DIR)/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks

flow-top-report:
	$(ORFS_TOP) run RUN_SCRIPT=$(FLOW_DIR)/scripts/place_report.tcl RUN_LOG_NAME_STEM=place_report

flow-top-image:
	mkdir -p $(FLOW_WORK)/images
	RAST_IMAGE=$(FLOW_WORK)/images/rast_top_place.png \
	  $(ORFS_TOP) run RUN_SCRIPT=$(FLOW_DIR)/scripts/layout_image.tcl RUN_LOG_NAME_STEM=layout_image

flow-top-clock-report:
	$(ORFS_TOP) run RUN_SCRIPT=$(FLOW_DIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report RAST_CLOCK_STAGE=$(RAST_CLOCK_STAGE)

flow-top-clean:
	$(ORFS_TOP) clean_all

# CI
# The tile from a clean build through detailed placement, with its checks.
.PHONY: flow-ci
flow-ci:
	FLOW_WORK=$(FLOW_WORK)/ci $(FLOW_DIR)/scripts/ci_place.sh

# ECO AFTER ROUTING
# A stage between detailed routing and fill. The routed database is timed in
# each mode as sign-off times it, with the final report's extraction read at
# each corner. A mode whose setup at SS or hold at FF falls below the threshold,
# or with a pin over the slew limit, is repaired to the margins, the new and resized cells are legalized around
# the others, and the nets that they touch are routed again. Rounds go on
# while one repairs, up to ECO_ROUNDS, and fill reads the last database as
# 5_route.odb. Margins and threshold are in ps and derived in doc/eco.rst.
# Each repair routes the whole level again (about a first route's time and
# memory). The tile takes one round: on a copy of r20's routed tile (e20) it
# took sign-off's setup from -43.5 ps on 283 endpoints to -7.8 ps on 8 in
# 57 minutes on 8 threads. The top takes one round too, whose functional
# session first sets its clock feeds' delay buffers on the routed timing
# (eco_clock_trim.tcl). A mode that misses after the functional session's
# route is repaired and routed again in its own session (r22's top: the
# shift mode, 58 min more).
ECO_ROUNDS ?= 1
TILE_ECO_ROUNDS ?= $(ECO_ROUNDS)
TOP_ECO_ROUNDS ?= $(ECO_ROUNDS)
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 5
ECO_THRESHOLD ?= 1
ECO_SLEW_MARGIN ?= 10
ECO_SETTINGS = RAST_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) RAST_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  RAST_ECO_THRESHOLD=$(ECO_THRESHOLD) RAST_ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN)

define flow_eco
$(2)/5_4_eco.odb: $(2)/5_3_fillcell.odb $(FLOW_DIR)/scripts/eco.tcl $(FLOW_DIR)/scripts/eco_rounds.sh \
  $(FLOW_DIR)/scripts/eco_clock_trim.tcl
	$(FLOW_DIR)/scripts/eco_rounds.sh $(1) $(2) $(4) $(3) $(ECO_SETTINGS)
endef
$(eval $(call flow_eco,rast_tile,$(TILE_RESULTS),$(ORFS_TILE),$(TILE_ECO_ROUNDS)))
$(eval $(call flow_eco,rast_top,$(TOP_RESULTS),$(ORFS_TOP),$(TOP_ECO_ROUNDS)))

# VT RECOVERY
# A stage between fill and the final report. The routed, filled database is
# timed in each mode as sign-off times it, the buffers of a clock gate's
# branch whose port registers lie far from the mean arrival move one
# threshold, cells on paths under the rescue target at SS take a lower
# threshold and those under the hold rescue target at FF a higher one, cells
# with slack to spare at SS and FF take a higher threshold, and the final report applies the swap list
# (vt_apply.tcl), so the final database, the GDS, the views and sign-off all
# carry it. Afterwards both modes are timed again on the final database, and
# the stage fails where a mode's worst slack fell below its margin or below
# its figure before the stage. Margins are in ps and derived in doc/vt_mix.rst.
VT_CORES ?= 2
VT_SETUP_MARGIN ?= 10
VT_HOLD_MARGIN ?= 5
VT_SHIFT_RESERVE ?= 889
VT_CHUNK ?= 5000
VT_SLEW_LIMIT ?= 320
VT_SLEW_MARGIN ?= 10
VT_RESCUE_TARGET ?= 5
VT_RESCUE_SHIFT_RESERVE ?= 20
VT_HOLD_RESCUE_TARGET ?= 2
VT_TRIM_OFFSET ?= 38
VT_TRIM_SHIFT_RESERVE ?= 8
VT_SETTINGS = NUM_CORES=$(VT_CORES) RAST_VT_SETUP_MARGIN=$(VT_SETUP_MARGIN) RAST_VT_HOLD_MARGIN=$(VT_HOLD_MARGIN) \
  RAST_VT_SHIFT_RESERVE=$(VT_SHIFT_RESERVE) RAST_VT_CHUNK=$(VT_CHUNK) \
  RAST_VT_RESCUE_TARGET=$(VT_RESCUE_TARGET) RAST_VT_RESCUE_SHIFT_RESERVE=$(VT_RESCUE_SHIFT_RESERVE) \
  RAST_VT_SLEW_LIMIT=$(VT_SLEW_LIMIT) RAST_VT_SLEW_MARGIN=$(VT_SLEW_MARGIN) \
  RAST_VT_HOLD_RESCUE_TARGET=$(VT_HOLD_RESCUE_TARGET) RAST_VT_TRIM_OFFSET=$(VT_TRIM_OFFSET) \
  RAST_VT_TRIM_SHIFT_RESERVE=$(VT_TRIM_SHIFT_RESERVE)
# The reports add the typical corner for leakage at TT.
VT_REPORT_CORNERS = CORNERS='slow fast typical'

define flow_vt
$(2)/6_1_vt_swaps.txt: $(2)/6_1_fill.odb
	rm -f $(2)/6_1_fill.spef $(3)/vt_*.txt
	$(4) $(VT_SETTINGS) $(VT_REPORT_CORNERS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/vt_report.tcl RUN_LOG_NAME_STEM=vt_before_func \
	  RAST_VT_STAGE=6_1_fill RAST_VT_STEP=before RAST_VT_MODE=func RAST_VT_SDC=$(FLOW_DIR)/constraints/$(1)_func.sdc
	$(4) $(VT_SETTINGS) $(VT_REPORT_CORNERS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/vt_report.tcl RUN_LOG_NAME_STEM=vt_before_shift \
	  RAST_VT_STAGE=6_1_fill RAST_VT_STEP=before RAST_VT_MODE=shift RAST_VT_SDC=$(FLOW_DIR)/constraints/$(1)_shift.sdc RAST_VT_SLACKS=1
	$(4) $(VT_SETTINGS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/vt_recover.tcl RUN_LOG_NAME_STEM=vt_recover \
	  RAST_VT_STAGE=6_1_fill RAST_VT_SDC=$(FLOW_DIR)/constraints/$(1)_func.sdc
	rm -f $(FLOW_WORK)/logs/asap7/$(1)/base/6_report.log

$(3)/vt_after.txt: $(2)/6_final.odb
	rm -f $(3)/vt_after_*.txt
	$(4) $(VT_SETTINGS) $(VT_REPORT_CORNERS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/vt_report.tcl RUN_LOG_NAME_STEM=vt_after_func \
	  RAST_VT_STAGE=6_final RAST_VT_STEP=after RAST_VT_MODE=func RAST_VT_SDC=$(FLOW_DIR)/constraints/$(1)_func.sdc
	$(4) $(VT_SETTINGS) $(VT_REPORT_CORNERS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/vt_report.tcl RUN_LOG_NAME_STEM=vt_after_shift \
	  RAST_VT_STAGE=6_final RAST_VT_STEP=after RAST_VT_MODE=shift RAST_VT_SDC=$(FLOW_DIR)/constraints/$(1)_shift.sdc
	$(FLOW_DIR)/scripts/vt_compare.py --setup-margin $(VT_SETUP_MARGIN) --hold-margin $(VT_HOLD_MARGIN) $(3) > $$@.part
	mv $$@.part $$@
endef
$(eval $(call flow_vt,rast_tile,$(TILE_RESULTS),$(TILE_REPORTS),$(ORFS_TILE)))
$(eval $(call flow_vt,rast_top,$(TOP_RESULTS),$(TOP_REPORTS),$(ORFS_TOP)))

# HAND-OFF VIEWS
# Per level, from the final database: GDS, abstract, timing views at SS, TT
# and FF (one session a corner), the netlist with and without supply pins,
# SPEF for each corner and the constraints of each mode. ASAP7's extraction
# rules hold one model, so the three SPEFs are the final report's one
# extraction under each corner's name.
VIEWS_DIR ?= $(abspath $(FLOW_DIR)/../build/views)
VIEWS_CORES ?= 2
VIEW_CORNERS = slow typical fast
# The views' arcs are scalar, so each is written at one input transition: the
# 16 ps that the SDC's driving buffer gives the top's inputs at SS (r24: 14
# to 22 ps). The views themselves take no driving cell (views.tcl).
VIEW_INPUT_SLEW = 16

define flow_views
.PHONY: flow-$(1)-views
flow-$(1)-views:
	rm -rf $(VIEWS_DIR)/$(1)
	mkdir -p $(VIEWS_DIR)/$(1)
	cp $(2)/6_final.gds $(VIEWS_DIR)/$(1)/$(1).gds
	$(foreach corner,$(VIEW_CORNERS),cp $(2)/6_final.spef $(VIEWS_DIR)/$(1)/$(1)_$(corner).spef && ) true
	$(foreach corner,$(VIEW_CORNERS),$(3) NUM_CORES=$(VIEWS_CORES) run RUN_SCRIPT=$(FLOW_DIR)/scripts/views.tcl \
	  RUN_LOG_NAME_STEM=views_$(corner) RAST_VIEWS_DIR=$(VIEWS_DIR)/$(1) RAST_VIEW_STEP=timing RAST_VIEW_CORNER=$(corner) \
	  RAST_VIEW_SDC=$(FLOW_DIR)/constraints/$(1)_func.sdc RAST_VIEW_INPUT_SLEW=$(VIEW_INPUT_SLEW) && ) true
	$(foreach mode,func shift,$(3) NUM_CORES=$(VIEWS_CORES) run RUN_SCRIPT=$(FLOW_DIR)/scripts/views.tcl \
	  RUN_LOG_NAME_STEM=views_$(mode) RAST_VIEWS_DIR=$(VIEWS_DIR)/$(1) RAST_VIEW_STEP=constraints RAST_VIEW_CORNER=slow \
	  RAST_VIEW_MODE=$(mode) RAST_VIEW_SDC=$(FLOW_DIR)/constraints/$(1)_$(mode).sdc && ) true
	$(if $(filter rast_tile,$(1)),$(LEF_OBSTRUCTION) $(VIEWS_DIR)/$(1)/$(1).lef --box $(TILE_OBS_BOX))
endef
$(eval $(call flow_views,rast_tile,$(TILE_RESULTS),$(ORFS_TILE)))
$(eval $(call flow_views,rast_top,$(TOP_RESULTS),$(ORFS_TOP)))
