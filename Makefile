PYTHON ?= python3
SIGNOFF ?= signoff

all: test

include flow/flow.mk
include checks/sim.mk
include checks/phys.mk
include checks/formal.mk

CI_TILE = $(FLOW_WORK)/ci/results/asap7/rast_tile/base
CI_TOP_WORK = $(FLOW_WORK)/ci-top
CI_TOP = $(CI_TOP_WORK)/results/asap7/rast_top/base

.PHONY: all test model cases lock bench benches mutants early-tile early-top tile top signoff checks views vt-doc clean

# CHECKS RUN BY CI
# The top's bench and coverage, the tile's bench, the same runs from a random
# start and the two early checks, side by side (6, 6 and 2 cores, then 2 for
# the top's early synthesis).
# They share no files. The mutant draws are not part of the test command:
# with the tile edge's Booth digits, two of the top's drawn mutants (15 and
# 18) are equivalent but their proofs take about as long as the sign-off
# command's CPU limit of 92 s, so the draw reads 24 to 26 of 30 (the bar is
# 26) depending on the load beside it. Each level's sign-off (make signoff)
# runs its draw, and make mutants runs both draws on their own.
BENCH_CORES ?= 6
MUTANT_CORES ?= 2
test: model lock
	$(MAKE) --no-print-directory -k -j 3 benches early-tile early-top

# The sign-off bench, then the same runs from a random start on its cores;
# the second runs even when the first fails.
benches:
	status=0; \
	$(MAKE) --no-print-directory bench || status=1; \
	$(MAKE) --no-print-directory check-random-start SIM_THREADS=$(BENCH_CORES) || status=1; \
	exit $$status

model:
	$(PYTHON) model/rast_model.py --selftest

cases:
	$(PYTHON) tests/gen_cases.py

lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run signoff/rast_top.toml -j $(BENCH_CORES) --only lock,design,bench,coverage --out build/signoff-bench
	$(SIGNOFF) run signoff/rast_tile.toml -j $(BENCH_CORES) --only lock,design,bench --out build/signoff-bench-tile

# The mutant draws of both levels, one after the other, with nothing else
# running beside them (see CHECKS RUN BY CI).
mutants:
	$(SIGNOFF) run signoff/rast_top.toml -j $(MUTANT_CORES) --only lock,mutants --out build/signoff-mutants-top
	$(SIGNOFF) run signoff/rast_tile.toml -j $(MUTANT_CORES) --only lock,mutants --out build/signoff-mutants-tile

early-tile:
	$(MAKE) --no-print-directory flow-ci FLOW_CORES=6
	$(SIGNOFF) run signoff/rast_tile.toml --early $(CI_TILE)/3_3_place_gp.odb

# The tile is a black box here, so the top's own constraints are judged
# without its views. Yosys keeps the black box's parameters on its instances,
# which the timer cannot read, so they are dropped from the copy that is judged.
early-top:
	$(MAKE) --no-print-directory flow-top-synth-only FLOW_WORK=$(CI_TOP_WORK) FLOW_CORES=2
	mkdir -p $(CI_TOP_WORK)/no-tile-views
	perl -0pe 's/\brast_tile\s*#\(.*?\)\s*(u_tile_\d+)/rast_tile $$1/gs' $(CI_TOP)/1_2_yosys.v > $(CI_TOP)/early.v
	$(SIGNOFF) run signoff/rast_top.toml --early $(CI_TOP)/early.v -D tile_views=$(CI_TOP_WORK)/no-tile-views

# IMPLEMENTATION
tile: flow-tile-place flow-tile-check flow-tile-report flow-tile-image

top: flow-top-place flow-top-check flow-top-report flow-top-image

# SIGN-OFF
# Both levels from a clean build to GDS, the sign-off command at each level,
# the project's own checks and the hand-off views. The tile's stages run
# alone on 14 threads, its sign-off beside the top's stages (4 and 10), and
# the top's sign-off beside the checks and the views (10, 3 and 2). Every
# part runs even when another fails, and the target fails if any did. Thread
# counts are pinned, so that a run repeats exactly; the peak is the top's
# detailed routing (about 27 GB) beside the tile's sign-off.
SIGNOFF_TILE_CORES ?= 4
SIGNOFF_TOP_CORES ?= 10
SIGNOFF_RECORD ?= --record

signoff:
	$(MAKE) --no-print-directory -k -j 4 TILE_CORES=14 TOP_CORES=10 signoff-tile signoff-top signoff-checks signoff-views

.PHONY: signoff-tile signoff-top signoff-checks signoff-views
signoff-tile: flow-tile-abstract
	@echo "stage rast_tile signoff start $$(date '+%F %T')"
	$(SIGNOFF) run signoff/rast_tile.toml -j $(SIGNOFF_TILE_CORES) $(SIGNOFF_RECORD) --out build/signoff/rast_tile; status=$$?; \
	  echo "stage rast_tile signoff end $$(date '+%F %T')"; exit $$status

signoff-top: flow-top-final
	@echo "stage rast_top signoff start $$(date '+%F %T')"
	$(SIGNOFF) run signoff/rast_top.toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_RECORD) --out build/signoff/rast_top; status=$$?; \
	  echo "stage rast_top signoff end $$(date '+%F %T')"; exit $$status

signoff-checks: flow-top-final
	@echo "stage checks start $$(date '+%F %T')"
	$(MAKE) --no-print-directory -k -j 3 checks; status=$$?; \
	  echo "stage checks end $$(date '+%F %T')"; exit $$status

signoff-views: flow-top-final
	@echo "stage views start $$(date '+%F %T')"
	$(MAKE) --no-print-directory views; status=$$?; \
	  echo "stage views end $$(date '+%F %T')"; exit $$status

checks: check-scan-tile check-scan-top check-scan-enable check-table-gate check-xstate check-random-start check-latency check-multiplier check-flat-timing check-vt-mix check-vt-stage check-floorplan-final

# VT MIX NOTES
# Written from the Vt recovery stage's reports of both levels. VT_RUN names
# the run that made them; VT_DOC_ARGS = --by-steps where the run took the
# build's steps one by one rather than one make signoff.
VT_RUN ?= $(error name the run that made the reports, e.g. VT_RUN=r12)
VT_DOC_ARGS ?=
vt-doc:
	$(PYTHON) doc/generate_vt_mix.py --work build/flow --run "$(VT_RUN)" $(VT_DOC_ARGS) --output doc/vt_mix.rst

# HAND-OFF
# The views of both levels into build/views, then the checks on the top's
# abstract and timing view
views:
	$(MAKE) --no-print-directory flow-rast_tile-views flow-rast_top-views
	$(MAKE) --no-print-directory -k check-lef-bands check-lib-readback

clean:
	rm -rf build/*
