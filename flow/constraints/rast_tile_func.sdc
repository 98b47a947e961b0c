# CLOCKS
set clk_period 888.9
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST MODE
# Scan enable is held low in functional sign-off only. The flow leaves it free,
# so that the scan shift paths are timed at speed and get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]

  # scan_en_q takes scan_en on every edge, with no reset or enable (make
  # check-scan-enable proves it), so it holds 0 from the first edge on. The
  # register has only an inverted output, which is held at 1.
  set_case_analysis 1 [get_pins {scan_en_q$_DFF_P_/QN}]

  # With SE low every scan flop takes D. The scan flop's Liberty keeps one SI
  # check without a condition, which OpenSTA times whatever SE is, so the SI
  # checks are disabled here.
  set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
}

# DRIVERS AND LOADS
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 10 $outputs

# The clock port gets its driver in sign-off only. The flow writes the tile's
# timing views, and write_timing_model would add that driver's delay to every
# arc of them.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

# PORT BUDGETS
# Every tile port is registered on both sides, 40% of the period inside the
# tile and 60% outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_delay [expr {0.6 * $clk_period}]

# The flow holds every input RAST_INPUT_HOLD_MARGIN ps above its hold budget,
# because the top's registers launch into a tile earlier than the budget's
# mean arrival.
set input_hold 0
if {![info exists ::env(SIGNOFF_MODE)]} {
  set input_hold [expr {-$::env(RAST_INPUT_HOLD_MARGIN)}]
}

set_input_delay {*}$outside -max $outside_delay $inputs
set_input_delay {*}$outside -min $input_hold $inputs
set_output_delay {*}$outside -max $outside_delay $outputs
set_output_delay {*}$outside -min 0 $outputs

# TEST PORTS
# scan_out carries the last flop of its chain, which is read only in shift,
# so functional sign-off does not time it. The flow keeps its budget.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_false_path -to [get_ports scan_out*]
}
