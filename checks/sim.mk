SIM_DEFAULT_GOAL := $(.DEFAULT_GOAL)
SIM_CHECKS := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/sim)
SIM_HOME := $(abspath $(SIM_CHECKS)/../..)
SIM_BUILD ?= $(SIM_HOME)/build/checks/sim
SIM_PYTHON ?= python3
SIM_THREADS ?= 4
SIM_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)

# NETLISTS
SIM_TILE_NETLIST ?= $(SIM_HOME)/build/flow/results/asap7/rast_tile/base/6_final.v
SIM_TOP_NETLIST ?= $(SIM_HOME)/build/flow/results/asap7/rast_top/base/6_final.v
SIM_TOP_TILE_NETLIST ?= $(SIM_TILE_NETLIST)
SIM_SRAM_MODEL ?= $(SIM_HOME)/tests/top/bench_fakeram.sv

# LIMITS AND TIME-OUTS
SIM_FEED_LIMIT ?= 5
SIM_ROW_LIMIT ?= 9
SIM_BUILD_TIMEOUT ?= 3600
SIM_RUN_TIMEOUT ?= 900
SIM_MULTIPLIER_CYCLES ?= 200000

# Cell models are plain gates and flops without delays. Verilator has no X,
# so initial values are random and each shift runs with two seeds. An output
# that depends on the initial state, which a four-state simulator would show
# as X, then differs from the shifted pattern.
SIM_VERILATOR = timeout $(SIM_BUILD_TIMEOUT) verilator --binary --timing -j $(SIM_THREADS) \
  --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0"
SIM_MODELS = $(SIM_BUILD)/cells/asap7_cells.v
SIM_SEEDS = 1 2

.PHONY: check-scan-tile check-scan-top check-xstate check-random-start check-latency check-multiplier

$(SIM_MODELS): $(SIM_CHECKS)/cell_models.py
	$(SIM_PYTHON) $< --platform $(SIM_FLOW_HOME)/platforms/asap7 --out $@

# A missing netlist fails here, ahead of any tracing or build.
$(sort $(SIM_TILE_NETLIST) $(SIM_TOP_NETLIST) $(SIM_TOP_TILE_NETLIST)):
	@echo "FAIL: netlist $@ does not exist"
	@exit 1

# Each run of a shift binary, with the comparison of its log.
define sim_shift
	cd $(SIM_BUILD)/$(1) && cycles=$$($(SIM_PYTHON) -c 'import json; print(json.load(open("chains.json"))["cycles"])') && \
	for seed in $(SIM_SEEDS); do \
	  rm -f shift_$$seed.log; \
	  timeout $(SIM_RUN_TIMEOUT) obj/tb +verilator+rand+reset+2 +verilator+seed+$$seed +cycles=$$cycles +log=shift_$$seed.log > run_$$seed.log 2>&1 || \
	    { cat run_$$seed.log; echo "FAIL scan shift: simulation with seed $$seed failed or timed out"; exit 1; }; \
	  echo "scan shift: seed $$seed"; \
	  $(SIM_PYTHON) $(SIM_CHECKS)/scan_compare.py --chains chains.json --log shift_$$seed.log || exit 1; \
	done
endef

# TILE SCAN SHIFT
$(SIM_BUILD)/scan-tile/chains.json: $(SIM_TILE_NETLIST) $(SIM_CHECKS)/scan_chains.py
	mkdir -p $(dir $@)
	rm -f $@
	$(SIM_PYTHON) $(SIM_CHECKS)/scan_chains.py --top rast_tile --out $@ $(SIM_TILE_NETLIST)

$(SIM_BUILD)/scan-tile/obj/tb: $(SIM_TILE_NETLIST) $(SIM_MODELS) $(SIM_CHECKS)/scan_source.sv $(SIM_CHECKS)/tb_scan_tile.sv
	rm -rf $(dir $@)
	$(SIM_VERILATOR) --top-module tb_scan_tile --Mdir $(dir $@) -o tb \
	  $(SIM_CHECKS)/scan_source.sv $(SIM_CHECKS)/tb_scan_tile.sv $(SIM_TILE_NETLIST) $(SIM_MODELS) \
	  > $(SIM_BUILD)/scan-tile/build.log 2>&1 || { tail -20 $(SIM_BUILD)/scan-tile/build.log; exit 1; }

check-scan-tile: $(SIM_BUILD)/scan-tile/chains.json $(SIM_BUILD)/scan-tile/obj/tb
	$(call sim_shift,scan-tile)

# TOP SCAN SHIFT
# The chain count is read from the top's netlist.
$(SIM_BUILD)/scan-top/chains.json: $(SIM_TOP_NETLIST) $(SIM_TOP_TILE_NETLIST) $(SIM_CHECKS)/scan_chains.py
	mkdir -p $(dir $@)
	rm -f $@
	$(SIM_PYTHON) $(SIM_CHECKS)/scan_chains.py --top rast_top --out $@ $(SIM_TOP_TILE_NETLIST) $(SIM_TOP_NETLIST)

$(SIM_BUILD)/scan-top/obj/tb: $(SIM_BUILD)/scan-top/chains.json $(SIM_MODELS) $(SIM_SRAM_MODEL) \
    $(SIM_CHECKS)/scan_source.sv $(SIM_CHECKS)/tb_scan_top.sv
	rm -rf $(dir $@)
	chains=$$($(SIM_PYTHON) -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["chains"]))' $<) && \
	$(SIM_VERILATOR) --top-module tb_scan_top -GCHAINS=$$chains --Mdir $(dir $@) -o tb \
	  $(SIM_CHECKS)/scan_source.sv $(SIM_CHECKS)/tb_scan_top.sv $(SIM_TOP_TILE_NETLIST) $(SIM_TOP_NETLIST) \
	  $(SIM_MODELS) $(SIM_SRAM_MODEL) \
	  > $(SIM_BUILD)/scan-top/build.log 2>&1 || { tail -20 $(SIM_BUILD)/scan-top/build.log; exit 1; }

check-scan-top: $(SIM_BUILD)/scan-top/chains.json $(SIM_BUILD)/scan-top/obj/tb
	$(call sim_shift,scan-top)

# RESET FROM AN UNKNOWN STATE
# Icarus starts every register at X. The run is repeated with the data and
# scan inputs unknown.
SIM_RTL_FILES ?= $(addprefix $(SIM_HOME)/,$(shell $(SIM_PYTHON) -c 'import json; print(" ".join(json.load(open("$(SIM_HOME)/design.json"))["files"]))'))
SIM_ICG_MODEL ?= $(SIM_HOME)/tests/tile/icg_model.sv

check-xstate:
	mkdir -p $(SIM_BUILD)/xstate
	test -n "$(strip $(SIM_RTL_FILES))" || { echo "FAIL xstate: no RTL files in design.json"; exit 1; }
	width=$$(sed -n 's/^ *output *logic *\[\([0-9]*\):0\] *scan_out.*/\1/p' $(SIM_HOME)/rtl/top/rast_top.sv) && \
	test -n "$$width" || { echo "FAIL xstate: no scan_out width in rast_top.sv"; exit 1; }; \
	timeout $(SIM_BUILD_TIMEOUT) iverilog -g2012 -o $(SIM_BUILD)/xstate/tb.vvp -s tb_xstate -Ptb_xstate.SCAN=$$((width + 1)) \
	  $(SIM_RTL_FILES) $(SIM_SRAM_MODEL) $(SIM_ICG_MODEL) $(SIM_CHECKS)/tb_xstate.sv \
	  > $(SIM_BUILD)/xstate/build.log 2>&1 || { grep -v sorry $(SIM_BUILD)/xstate/build.log | tail -20; exit 1; }
	cd $(SIM_BUILD)/xstate && for variant in known unknown_data; do \
	  rm -f $$variant.log; \
	  timeout $(SIM_RUN_TIMEOUT) vvp -n tb.vvp +$$variant > $$variant.log 2>&1; \
	  grep -E '^(ERROR|PASS|FAIL|xstate)' $$variant.log; \
	  grep -q '^PASS xstate' $$variant.log || { echo "FAIL xstate: $$variant"; exit 1; }; \
	done

# THE BENCH FROM A RANDOM START
# The testbench's runs, each with every variable's initial value drawn at
# random under each seed (checks/sim/random_start.py). The sign-off bench
# starts every variable at zero, so a variable that nothing drives reads as a
# constant zero there; here it holds a random value and shows at the ports.
SIM_BENCH_FILES ?= $(addprefix $(SIM_HOME)/,$(shell $(SIM_PYTHON) -c 'import json; print(" ".join(json.load(open("$(SIM_HOME)/design.json"))["bench"]["files"]))'))
SIM_BENCH_TIMESCALE ?= $(shell $(SIM_PYTHON) -c 'import json; print(json.load(open("$(SIM_HOME)/design.json"))["bench"]["timescale"])')
SIM_RANDOM_SEEDS ?= 1 2

$(SIM_BUILD)/random-start/obj/bench: $(SIM_HOME)/design.json $(SIM_RTL_FILES) $(SIM_BENCH_FILES) $(SIM_SRAM_MODEL) $(SIM_ICG_MODEL)
	test -n "$(strip $(SIM_RTL_FILES))" -a -n "$(strip $(SIM_BENCH_FILES))" -a -n "$(SIM_BENCH_TIMESCALE)" || \
	  { echo "FAIL random-start: no RTL, bench files or timescale in design.json"; exit 1; }
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	$(SIM_VERILATOR) --top-module rast_tb --timescale $(SIM_BENCH_TIMESCALE) -Wno-TIMESCALEMOD --Mdir $(dir $@) -o bench \
	  $(SIM_RTL_FILES) $(SIM_SRAM_MODEL) $(SIM_ICG_MODEL) $(SIM_BENCH_FILES) \
	  > $(SIM_BUILD)/random-start/build.log 2>&1 || { tail -20 $(SIM_BUILD)/random-start/build.log; echo "FAIL random-start: the bench did not build"; exit 1; }

check-random-start: $(SIM_BUILD)/random-start/obj/bench
	rm -rf $(SIM_BUILD)/random-start/runs
	$(SIM_PYTHON) $(SIM_CHECKS)/random_start.py --design $(SIM_HOME)/design.json --binary $< \
	  --out $(SIM_BUILD)/random-start/runs --seeds $(SIM_RANDOM_SEEDS) --jobs $(SIM_THREADS) --timeout $(SIM_RUN_TIMEOUT)

# LATENCIES
# The smoke test of the whole top prints both figures, and its build goes
# under this check's own folder.
check-latency:
	mkdir -p $(SIM_BUILD)/latency
	rm -f $(SIM_BUILD)/latency/smoke/tb_smoke.log
	timeout $(SIM_BUILD_TIMEOUT) $(MAKE) --no-print-directory -C $(SIM_HOME)/tests/top smoke BUILD=$(SIM_BUILD)/latency \
	  > $(SIM_BUILD)/latency/make.log 2>&1; status=$$?; \
	$(SIM_PYTHON) $(SIM_CHECKS)/latency.py --log $(SIM_BUILD)/latency/smoke/tb_smoke.log \
	  --feed-limit $(SIM_FEED_LIMIT) --row-limit $(SIM_ROW_LIMIT) || exit 1; \
	test $$status -eq 0 || { tail -20 $(SIM_BUILD)/latency/make.log; echo "FAIL latency: the smoke test failed"; exit 1; }

# MULTIPLIER AGAINST THE RTL
# The sign-off's rtl check pairs no netlist register with bits 13 and 14 of
# the multiplier's first row register, so the next states of those bits and
# of the four registers after them rest on this run. The data path is cut from
# the netlist at its registers and run beside the RTL on random operands, and
# every bit of a_0, b_0, rows_1_q, sum_2 and carry_2 is compared each cycle.
$(SIM_BUILD)/multiplier/cut.v: $(SIM_TOP_NETLIST) $(SIM_MODELS) $(SIM_CHECKS)/multiplier_cut.tcl
	mkdir -p $(dir $@)
	rm -f $@
	CUT_NETLIST=$(SIM_TOP_NETLIST) CUT_MODELS=$(SIM_MODELS) CUT_OUT=$@ \
	  timeout $(SIM_BUILD_TIMEOUT) yosys -c $(SIM_CHECKS)/multiplier_cut.tcl > $(dir $@)cut.log 2>&1 || \
	  { grep ERROR $(dir $@)cut.log; echo "FAIL multiplier: no cut of $(SIM_TOP_NETLIST)"; exit 1; }

$(SIM_BUILD)/multiplier/obj/tb: $(SIM_BUILD)/multiplier/cut.v $(SIM_CHECKS)/tb_multiplier.sv \
    $(SIM_HOME)/rtl/top/rast_multiplier.sv $(SIM_HOME)/rtl/common/rast_clock_gate.sv
	rm -rf $(dir $@)
	$(SIM_VERILATOR) --top-module tb_multiplier --Mdir $(dir $@) -o tb \
	  $(SIM_CHECKS)/tb_multiplier.sv $< $(SIM_MODELS) $(SIM_HOME)/rtl/common/rast_clock_gate.sv $(SIM_HOME)/rtl/top/rast_multiplier.sv \
	  > $(SIM_BUILD)/multiplier/build.log 2>&1 || { tail -20 $(SIM_BUILD)/multiplier/build.log; exit 1; }

check-multiplier: $(SIM_BUILD)/multiplier/obj/tb
	cd $(SIM_BUILD)/multiplier && for seed in $(SIM_SEEDS); do \
	  rm -f run_$$seed.log; \
	  timeout $(SIM_RUN_TIMEOUT) obj/tb +verilator+rand+reset+2 +verilator+seed+$$seed +seed=$$seed \
	    +cycles=$(SIM_MULTIPLIER_CYCLES) > run_$$seed.log 2>&1; \
	  grep -E '^(ERROR|PASS|FAIL)' run_$$seed.log; \
	  grep -q '^PASS multiplier' run_$$seed.log || { echo "FAIL multiplier: seed $$seed"; exit 1; }; \
	done

# The including makefile keeps its own default goal.
.DEFAULT_GOAL := $(SIM_DEFAULT_GOAL)
