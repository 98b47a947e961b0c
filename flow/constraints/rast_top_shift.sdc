# CLOCKS
# Scan shift runs both clock ports at 100 MHz.
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name fab_clk -period $shift_period [get_ports fab_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TILE BOUNDARY
# A tile's timing view holds each setup and hold check at nominal delay, since
# write_timing_model takes no derate, so the 5% on either side of the tile's
# clock latency and input paths is missing from its checks. Flat timing of
# r24, with the tiles' netlists, read the hold of a tile input 14 ps worse at
# FF and its setup 29 ps worse at SS than the views did. Where the tiles are
# views, their clock pins carry that as uncertainty; flat timing derates the
# tiles' own cells instead.
set tile_clock_pins [get_pins -quiet u_tile_*/clk -filter "is_hierarchical == 0"]
if {[llength $tile_clock_pins] > 0} {
  set_clock_uncertainty -setup [expr {27 + 29}] $tile_clock_pins
  set_clock_uncertainty -hold [expr {8 + 14}] $tile_clock_pins
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM model has only a typical view, so it gets a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# TEST MODE
# Shift mode holds scan enable high, so every flop loads its scan input, and
# scan mode high, so the reset synchronizers hold both resets inactive.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Every port gets 20% of the shift period on each side, against the clock of
# the logic behind it. Chains 0 to 71 shift in clk, chains 72 and 73 in fab_clk.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival fab_clk]

# Flat timing with the tiles' netlists names the top's own reference
# registers, since its mean would take in the tiles' flops.
if {[info exists ::env(RAST_REFERENCE_PINS)]} {
  set core [list -clock clk -reference_pin [get_pins [dict get $::env(RAST_REFERENCE_PINS) clk]]]
  set fabric [list -clock fab_clk -reference_pin [get_pins [dict get $::env(RAST_REFERENCE_PINS) fab_clk]]]
}
set outside_delay [expr {0.2 * $shift_period}]

set core_inputs [get_ports row_ready]
set core_outputs [get_ports {row_data[*] row_valid row_last sts_*}]
for {set chain 0} {$chain < 72} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max $outside_delay $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $outside_delay $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set fabric_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast scan_in[72] scan_in[73]}]
set fabric_outputs [get_ports {s_axis_tready scan_out[72] scan_out[73]}]
set_input_delay {*}$fabric -max $outside_delay $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max $outside_delay $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# ASYNCHRONOUS RESETS
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock fab_clk [get_ports fab_rst_n]

# Both resets assert asynchronously and are released through a synchronizer in
# their own domain, so only their wire delay is bounded, to one core period of
# the functional mode.
set crossing_bound 888.9
set_max_delay -ignore_clock_latency -from [get_ports {rst_n fab_rst_n}] $crossing_bound
set_false_path -hold -from [get_ports {rst_n fab_rst_n}]

# CLOCK CROSSINGS
# The two clocks stay asynchronous in shift mode and no chain crosses between
# them. The crossing paths of the ingress FIFO and the reset synchronizers keep
# the functional bound without clock latency, and no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks clk] $crossing_bound
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fab_clk] $crossing_bound
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fab_clk]
