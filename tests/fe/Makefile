ROOT    := $(abspath ../..)
BUILD   := $(ROOT)/build/fe
STDCELL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
JOBS    := 4
SEED    ?= 1
RECORDS ?= 3000

FRONT_END := $(addprefix $(ROOT)/rtl/top/,rast_front_end.sv rast_ingress.sv rast_parser.sv rast_warp.sv \
               rast_fe_arith.sv rast_multiplier.sv rast_divider.sv rast_clipper.sv rast_splitter.sv \
               rast_fe_command.sv)
COMMON    := $(wildcard $(ROOT)/rtl/common/*.sv)
SCENARIOS := directed random resets perf

VERILATOR_FLAGS := fe.vlt -Wall -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-SYNCASYNCNET -Wno-DECLFILENAME

.PHONY: bench icarus lint cases synth clean

# Every scenario with three mixes of cmd_ready and s_axis_tvalid; a run that crashes or prints no verdict fails
bench: $(BUILD)/bench/Vrast_front_end cases
	@rm -f $(BUILD)/bench/results.log
	@for scenario in $(SCENARIOS); do \
	  for mode in "1.0 1.0" "0.6 0.7" "0.2 1.0"; do \
	    echo "== $$scenario ready/valid $$mode" >> $(BUILD)/bench/results.log; \
	    $(BUILD)/bench/Vrast_front_end $(BUILD)/cases/$$scenario.txt $$mode $(SEED) >> $(BUILD)/bench/results.log 2>&1 \
	      || echo "ERROR exit status $$?" >> $(BUILD)/bench/results.log; \
	  done; \
	done
	@grep -E '^==|^PERF|^ERROR|passed' $(BUILD)/bench/results.log
	@! grep -q -E '^ERROR|[1-9][0-9]* failed' $(BUILD)/bench/results.log
	@test $$(grep -c '^1 passed, 0 failed' $(BUILD)/bench/results.log) -eq 12

# Four-state run: no control output unknown after reset, one record and a frame packet through
icarus:
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -o $(BUILD)/icarus/tb_fe_reset.vvp -s tb_fe_reset tb_fe_reset.sv $(FRONT_END) $(COMMON) $(STDCELL)
	vvp -n $(BUILD)/icarus/tb_fe_reset.vvp | tee $(BUILD)/icarus/tb_fe_reset.log
	grep -q '^1 passed, 0 failed' $(BUILD)/icarus/tb_fe_reset.log

cases:
	mkdir -p $(BUILD)/cases
	python3 gen_fe_cases.py --out $(BUILD)/cases --seed $(SEED) --records $(RECORDS)

$(BUILD)/bench/Vrast_front_end: $(FRONT_END) $(COMMON) tb_front_end.cpp
	mkdir -p $(BUILD)/bench
	verilator --cc --exe --build -O2 -j $(JOBS) $(VERILATOR_FLAGS) --Mdir $(BUILD)/bench/obj \
	  --top-module rast_front_end $(FRONT_END) $(COMMON) $(STDCELL) $(abspath tb_front_end.cpp) \
	  -o $(BUILD)/bench/Vrast_front_end

# Cell count and register-to-register timing at SS, for the flow's LVT and RVT libraries
synth:
	mkdir -p $(BUILD)/synth
	@for vt in LVT RVT; do \
	  FE_VT=$$vt FE_SYNTH_OUT=$(BUILD)/synth/fe_$$vt yosys -q -c synth.tcl > $(BUILD)/synth/yosys_$$vt.log || exit 1; \
	  FE_VT=$$vt FE_SYNTH_OUT=$(BUILD)/synth/fe_$$vt sta -no_init -threads 4 -exit sta.tcl > $(BUILD)/synth/sta_$$vt.log || exit 1; \
	  echo "$$vt $$(grep -E 'cells$$' $(BUILD)/synth/fe_$$vt.cells | head -1 | awk '{print $$1}') cells, $$(grep -E '^worst slack' $(BUILD)/synth/sta_$$vt.log)"; \
	done

lint:
	verilator --lint-only $(VERILATOR_FLAGS) --top-module rast_front_end $(FRONT_END) $(COMMON) $(STDCELL)

clean:
	rm -rf $(BUILD)/bench $(BUILD)/cases $(BUILD)/synth $(BUILD)/icarus
