FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(abspath $(FLOW_DIR)/../build/flow)
FLOW_CORES ?= 8

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 is barred because it has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ORFS runs one target at a time, since a parallel make from above would start
# a stage before its inputs exist.
ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'
ORFS_TILE = $(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/rast_tile/config.mk
ORFS_TOP = $(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/rast_top/config.mk

# Each stage in turn, with its start and end in the log. A stage whose results
# are current ends at once.
FLOW_STAGES = synth floorplan place cts grt route finish
define flow_stages
for stage in $(2); do \
  echo "stage $(1) $$stage start $$(date '+%F %T')"; \
  $(3) $$stage || exit 1; \
  echo "stage $(1) $$stage end $$(date '+%F %T')"; \
done
endef

TILE_RESULTS = $(FLOW_WORK)/results/asap7/rast_tile/base
TOP_RESULTS = $(FLOW_WORK)/results/asap7/rast_top/base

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

# Routing, fill, the final report and the GDS
flow-tile-final:
	$(call flow_stages,rast_tile,$(FLOW_STAGES),$(ORFS_TILE))

# Each timing view is written in a session of its own corner, so that the fast
# view does not get the slow corner's clock-to-output. The views come from the
# routed tile with its extracted parasitics.
flow-tile-abstract: flow-tile-final
	@echo "stage rast_tile views start $$(date '+%F %T')"
	$(ORFS_TILE) do-generate_abstract CORNERS=slow
	$(ORFS_TILE) do-generate_abstract CORNERS=typical
	$(ORFS_TILE) do-generate_abstract CORNERS=fast
	@echo "stage rast_tile views end $$(date '+%F %T')"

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
flow-top-synth: flow-tile-abstract
	$(ORFS_TOP) synth

# The top's netlist alone, for CI's early check, with the tile a black box.
flow-top-synth-only:
	$(ORFS_TOP) RAST_TILE_BLACKBOX=1 do-yosys-canonicalize do-yosys

flow-top-floorplan: flow-tile-abstract
	$(ORFS_TOP) floorplan

flow-top-global-place: flow-tile-abstract
	$(ORFS_TOP) 3_3_place_gp

flow-top-place: flow-tile-abstract
	$(ORFS_TOP) place

flow-top-final: flow-tile-abstract
	$(call flow_stages,rast_top,$(FLOW_STAGES),$(ORFS_TOP))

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
# The tile from a clean build through global placement, with its checks.
.PHONY: flow-ci
flow-ci:
	FLOW_WORK=$(FLOW_WORK)/ci $(FLOW_DIR)/scripts/ci_global_place.sh
