ROOT     := $(abspath ../..)
BUILD    := $(ROOT)/build/top
STDCELL  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
JOBS     := 4
SEED     := 1

BACK_END := $(addprefix $(ROOT)/rtl/top/,rast_bin_pkg.sv rast_sram.sv rast_feeder.sv rast_binner.sv \
              rast_frame_sequencer.sv rast_row_join.sv rast_status.sv rast_tile_reset.sv rast_top.sv)
COMMON   := $(wildcard $(ROOT)/rtl/common/*.sv)
STAND_IN := bench_fakeram.sv bench_front_end.sv bench_tile.sv

# every part of the macro, packages first
ALL_RTL  := $(wildcard $(ROOT)/rtl/top/*.sv $(ROOT)/rtl/tile/*.sv)
FULL     := $(filter %_pkg.sv,$(ALL_RTL)) $(filter-out %_pkg.sv,$(ALL_RTL)) $(COMMON)

VERILATOR_FLAGS := --timing -Wall -Wno-TIMESCALEMOD -Wno-SPECIFYIGN top.vlt

.PHONY: bench lint lint-full smoke cells clean

bench: $(BUILD)/bench/tb_top
	$(BUILD)/bench/tb_top +verilator+seed+$(SEED) | tee $(BUILD)/bench/tb_top.log
	grep -q '^PASS' $(BUILD)/bench/tb_top.log

$(BUILD)/bench/tb_top: bench_pkg.sv $(BACK_END) $(COMMON) $(STAND_IN) tb_top.sv top.vlt
	mkdir -p $(BUILD)/bench
	verilator --binary $(VERILATOR_FLAGS) -j $(JOBS) --Mdir $(BUILD)/bench/obj --top-module tb_top \
	  bench_pkg.sv $(BACK_END) $(COMMON) $(STAND_IN) $(STDCELL) tb_top.sv -o $@

lint:
	verilator --lint-only $(VERILATOR_FLAGS) --top-module rast_top \
	  bench_pkg.sv $(BACK_END) $(COMMON) $(STAND_IN) $(STDCELL)

lint-full:
	verilator --lint-only $(VERILATOR_FLAGS) --top-module rast_top $(FULL) bench_fakeram.sv $(STDCELL)

smoke: $(BUILD)/smoke/tb_smoke
	$(BUILD)/smoke/tb_smoke | tee $(BUILD)/smoke/tb_smoke.log
	grep -q '^PASS' $(BUILD)/smoke/tb_smoke.log

$(BUILD)/smoke/tb_smoke: $(FULL) bench_fakeram.sv tb_smoke.sv top.vlt
	mkdir -p $(BUILD)/smoke
	verilator --binary $(VERILATOR_FLAGS) -Wno-fatal -j $(JOBS) --Mdir $(BUILD)/smoke/obj --top-module tb_smoke \
	  $(FULL) bench_fakeram.sv $(STDCELL) tb_smoke.sv -o $@

cells:
	mkdir -p $(BUILD)/synth
	cd $(BUILD)/synth && yosys -c $(CURDIR)/cell_count.tcl > yosys.log
	grep -E 'cells$$' $(BUILD)/synth/rast_top_cells.txt

clean:
	rm -rf $(BUILD)/bench $(BUILD)/smoke $(BUILD)/synth
