`verilator_config
// Platform cell models
lint_off -file "*asap7sc7p5t_SEQ_RVT_TT_220101.v"
// Bench stand-ins are behavioural
lint_off -file "*bench_*.sv"
lint_off -file "*tb_*.sv"
// The top's own chain inputs are stitched at scan insertion
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/rast_top.sv" -match "*scan_in*"
// The core reset is a synchronous reset in the core domain and is synchronized into the fabric domain
lint_off -rule SYNCASYNCNET -file "*rtl/top/rast_top.sv" -match "*core_rst_n*"
