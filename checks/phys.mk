PHYS_DEFAULT_GOAL := $(.DEFAULT_GOAL)
PHYS_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PHYS_SCRIPTS := $(PHYS_HOME)/checks/phys

# INPUTS
PHYS_WORK ?= $(PHYS_HOME)/build/flow
PHYS_TILE_RESULTS ?= $(PHYS_WORK)/results/asap7/rast_tile/base
PHYS_TOP_RESULTS ?= $(PHYS_WORK)/results/asap7/rast_top/base
PHYS_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
PHYS_CONSTRAINTS ?= $(PHYS_HOME)/flow/constraints
PHYS_BUILD ?= $(PHYS_HOME)/build/checks/phys
PHYS_VIEWS ?= $(PHYS_HOME)/build/views

# SETTINGS
# Negative slack fails by default. PHYS_SLACK_FAILS=0 reports it only.
PHYS_SLACK_FAILS ?= 1
PHYS_MAX_BAND ?= 8.0
PHYS_THREADS ?= 4
PHYS_OPENROAD ?= openroad -no_init -threads $(PHYS_THREADS) -exit
# Flat timing runs in OpenSTA itself. OpenROAD's hierarchical link drops the
# wire of every net that crosses a tile port when each tile reads its own
# SPEF, while OpenSTA joins the two levels' parasitics at the port.
PHYS_STA ?= sta -no_init -threads $(PHYS_THREADS) -exit
PHYS_RUN = $(PHYS_SCRIPTS)/run.sh
PHYS_MODES = func shift
PHYS_CORNERS = slow fast

# The platform's rules hold a single model, so both corners read model 0.
PHYS_RCX_MODEL_slow ?= 0
PHYS_RCX_MODEL_fast ?= 0

.PHONY: check-flat-timing check-vt-mix check-vt-stage check-floorplan-final check-lef-bands check-lib-readback

# PARASITICS
# Extraction for each level and corner
define phys_extract
$(PHYS_BUILD)/spef/$(1)_$(2).spef: $(3)/6_final.odb
	mkdir -p $$(dir $$@)
	PHYS_ODB=$$< PHYS_CORNER=$(2) PHYS_RCX_MODEL=$$(PHYS_RCX_MODEL_$(2)) PHYS_SPEF=$$@.part \
	  PLATFORM_DIR=$(PHYS_PLATFORM) \
	  $(PHYS_RUN) $(PHYS_BUILD)/logs/extract_$(1)_$(2).log $(PHYS_OPENROAD) $(PHYS_SCRIPTS)/extract.tcl
	mv $$@.part $$@
endef
$(foreach corner,$(PHYS_CORNERS),$(eval $(call phys_extract,rast_tile,$(corner),$(PHYS_TILE_RESULTS))))
$(foreach corner,$(PHYS_CORNERS),$(eval $(call phys_extract,rast_top,$(corner),$(PHYS_TOP_RESULTS))))

# FLAT TIMING
# One session for each mode and corner on the flat top, and one on the tile
# alone for its own hold figures. A flat session takes about 11 GB, so flat
# sessions of one corner wait for each other on a lock, even under make -j:
# two flat sessions at most run at once.
PHYS_FLAT_SESSIONS :=
define phys_timing
.PHONY: check-timing-flat-$(1)-$(2) check-timing-tile-$(1)-$(2)
check-timing-flat-$(1)-$(2): $(PHYS_BUILD)/spef/rast_top_$(2).spef $(PHYS_BUILD)/spef/rast_tile_$(2).spef
	mkdir -p $(PHYS_BUILD)/timing
	PHYS_SCOPE=reference PHYS_MODE=$(1) PHYS_CORNER=$(2) PLATFORM_DIR=$(PHYS_PLATFORM) \
	  PHYS_TOP_NETLIST=$(PHYS_TOP_RESULTS)/6_final.v PHYS_TOP_SPEF=$(PHYS_BUILD)/spef/rast_top_$(2).spef \
	  PHYS_TILE_LIB=$(PHYS_TILE_RESULTS)/rast_tile_$(2).lib \
	  PHYS_SDC=$(PHYS_CONSTRAINTS)/rast_top_$(1).sdc \
	  PHYS_REFERENCE_OUT=$(PHYS_BUILD)/timing/flat_$(1)-$(2).reference \
	  $(PHYS_RUN) $(PHYS_BUILD)/timing/reference_$(1)-$(2).log $(PHYS_STA) $(PHYS_SCRIPTS)/flat_timing.tcl
	PHYS_SCOPE=flat PHYS_MODE=$(1) PHYS_CORNER=$(2) PLATFORM_DIR=$(PHYS_PLATFORM) \
	  PHYS_TOP_NETLIST=$(PHYS_TOP_RESULTS)/6_final.v PHYS_TOP_SPEF=$(PHYS_BUILD)/spef/rast_top_$(2).spef \
	  PHYS_TILE_NETLIST=$(PHYS_TILE_RESULTS)/6_final.v PHYS_TILE_SPEF=$(PHYS_BUILD)/spef/rast_tile_$(2).spef \
	  PHYS_SDC=$(PHYS_CONSTRAINTS)/rast_top_$(1).sdc \
	  RAST_REFERENCE_PINS="$$$$(cat $(PHYS_BUILD)/timing/flat_$(1)-$(2).reference)" \
	  flock $(PHYS_BUILD)/timing/flat-$(2).lock \
	  $(PHYS_RUN) $(PHYS_BUILD)/timing/flat_$(1)-$(2).log $(PHYS_STA) $(PHYS_SCRIPTS)/flat_timing.tcl

check-timing-tile-$(1)-$(2): $(PHYS_BUILD)/spef/rast_tile_$(2).spef
	PHYS_SCOPE=tile PHYS_MODE=$(1) PHYS_CORNER=$(2) PLATFORM_DIR=$(PHYS_PLATFORM) \
	  PHYS_TILE_NETLIST=$(PHYS_TILE_RESULTS)/6_final.v PHYS_TILE_SPEF=$(PHYS_BUILD)/spef/rast_tile_$(2).spef \
	  PHYS_SDC=$(PHYS_CONSTRAINTS)/rast_tile_$(1).sdc \
	  $(PHYS_RUN) $(PHYS_BUILD)/timing/tile_$(1)-$(2).log $(PHYS_STA) $(PHYS_SCRIPTS)/flat_timing.tcl

PHYS_FLAT_SESSIONS += check-timing-flat-$(1)-$(2)
endef
$(foreach mode,$(PHYS_MODES),$(foreach corner,$(PHYS_CORNERS),$(eval $(call phys_timing,$(mode),$(corner)))))

PHYS_TILE_SESSIONS := $(subst -flat-,-tile-,$(PHYS_FLAT_SESSIONS))
check-flat-timing: $(PHYS_FLAT_SESSIONS) $(PHYS_TILE_SESSIONS)
	$(PHYS_SCRIPTS)/timing_summary.py $(PHYS_BUILD)/timing $(if $(filter 0,$(PHYS_SLACK_FAILS)),--report-only)

# VT MIX
# Both levels are reported before either fails.
check-vt-mix:
	status=0; \
	PHYS_ODB=$(PHYS_TILE_RESULTS)/6_final.odb PHYS_LEVEL=tile \
	  $(PHYS_RUN) $(PHYS_BUILD)/vt_mix_tile.log $(PHYS_OPENROAD) $(PHYS_SCRIPTS)/vt_mix.tcl || status=1; \
	PHYS_ODB=$(PHYS_TOP_RESULTS)/6_final.odb PHYS_LEVEL=top \
	  $(PHYS_RUN) $(PHYS_BUILD)/vt_mix_top.log $(PHYS_OPENROAD) $(PHYS_SCRIPTS)/vt_mix.tcl || status=1; \
	exit $$status

# VT STAGE
# The Vt stage's figures after against before, mode by mode, at both levels
# (flow/scripts/vt_compare.py with the stage's margins). The build runs the
# same comparison after each level's final report and goes on to the views
# and sign-off when it fails, so that this check reports it.
PHYS_VT_SETUP_MARGIN ?= 10
PHYS_VT_HOLD_MARGIN ?= 5
check-vt-stage:
	status=0; \
	for level in rast_tile rast_top; do \
	  echo "vt stage: $$level"; \
	  python3 $(PHYS_HOME)/flow/scripts/vt_compare.py --setup-margin $(PHYS_VT_SETUP_MARGIN) \
	    --hold-margin $(PHYS_VT_HOLD_MARGIN) $(PHYS_WORK)/reports/asap7/$$level/base || status=1; \
	done; \
	exit $$status

# FLOORPLAN
check-floorplan-final:
	PHYS_TILE_ODB=$(PHYS_TILE_RESULTS)/6_final.odb PHYS_TILE_FLOORPLAN_ODB=$(PHYS_TILE_RESULTS)/2_1_floorplan.odb \
	  PHYS_TOP_ODB=$(PHYS_TOP_RESULTS)/6_final.odb PHYS_MAX_BAND=$(PHYS_MAX_BAND) \
	  $(PHYS_RUN) $(PHYS_BUILD)/floorplan_final.log $(PHYS_OPENROAD) $(PHYS_SCRIPTS)/floorplan_final.tcl

# HAND-OFF VIEWS
# The top's abstract against the reserved M7 bands of its final database
check-lef-bands:
	PHYS_TOP_ODB=$(PHYS_TOP_RESULTS)/6_final.odb PHYS_TOP_LEF=$(PHYS_VIEWS)/rast_top/rast_top.lef PHYS_TOP_NAME=rast_top \
	  $(PHYS_RUN) $(PHYS_BUILD)/lef_bands.log $(PHYS_OPENROAD) $(PHYS_SCRIPTS)/lef_bands.tcl

# Port paths of the top at SS, timed once on its netlist and SPEF and once on
# its timing view in a wrapper
check-lib-readback:
	mkdir -p $(PHYS_BUILD)/readback
	$(foreach side,netlist model,PHYS_SIDE=$(side) PHYS_VIEWS=$(PHYS_VIEWS)/rast_top PLATFORM_DIR=$(PHYS_PLATFORM) \
	  PHYS_TILE_LIB=$(PHYS_TILE_RESULTS)/rast_tile_slow.lib PHYS_WORK=$(PHYS_BUILD)/readback \
	  PHYS_OUT=$(PHYS_BUILD)/readback/$(side).txt \
	  $(PHYS_RUN) $(PHYS_BUILD)/readback/$(side).log $(PHYS_STA) $(PHYS_SCRIPTS)/lib_readback.tcl && ) true
	$(PHYS_SCRIPTS)/lib_compare.py $(PHYS_BUILD)/readback/netlist.txt $(PHYS_BUILD)/readback/model.txt

.DEFAULT_GOAL := $(PHYS_DEFAULT_GOAL)
