# CLOCKS
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST MODE
# Shift mode holds scan enable high, so every flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set inputs [get_ports -filter {direction == input && name != clk && name != scan_en} *]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 $outputs

# PORT BUDGETS
# The same split as in functional mode, 40% of the period inside the tile and
# 60% outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_delay [expr {0.6 * $period}]

set_input_delay {*}$outside -max $outside_delay $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $outside_delay $outputs
set_output_delay {*}$outside -min 0 $outputs
