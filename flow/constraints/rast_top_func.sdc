# CLOCKS
set clk_period 888.9
set fabric_period 2000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name fab_clk -period $fabric_period [get_ports fab_clk]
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
# Scan mode is low in functional operation, so the reset synchronizers pass
# their resets and no path starts at the test mode pin. The flow leaves it
# free, because repair does not size a driver whose net is held constant.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_mode]
}

# Scan enable is held low in functional sign-off only. The flow leaves it free,
# so that the scan shift paths are timed at speed and get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]

  # Each scan enable register takes scan_en on every edge of its clock, with no
  # reset or enable (make check-scan-enable proves it), so it holds 0 from its
  # first edge on. The registers have only an inverted output, held at 1.
  set_case_analysis 1 [get_pins {scan_en_core_q$_DFF_P_/QN scan_en_fab_q$_DFF_P_/QN}]

  # Sign-off reads the tile's views, which hide its own scan enable register.
  # Flat timing links the tile's netlist instead.
  set tile_scan_enables [get_pins -quiet {u_tile_*/scan_en_q$_DFF_P_/QN}]
  if {[llength $tile_scan_enables] > 0} {
    # Each tile's register holds 0 in the same way.
    set_case_analysis 1 $tile_scan_enables
  }

  # With SE low every scan flop takes D. The scan flop's Liberty keeps one SI
  # check without a condition, which OpenSTA times whatever SE is, so the SI
  # checks are disabled here.
  set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
}

# DRIVERS AND LOADS
# The hand-off timing views leave the clock ports without a driver, because
# write_timing_model would add its delay to every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::env(RAST_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk fab_clk}]
}
set_load 10 [all_outputs]

# The flow splits nets of more than 32 loads. A buffer that drove 123 pins
# across the spine met the slew limit at placement and broke it routed.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_max_fanout 32 [current_design]
}

# repair_design applies SLEW_MARGIN to a limit stated here, not to the cells'
# own limits in Liberty. Without this line the repair at global route left an
# INVx1 at 0.269 ns (0.384 ns once extracted), so the flow states the 0.32 ns
# limit.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_max_transition 320 [current_design]
}

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers once the tree is
# built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival fab_clk]

# Flat timing with the tiles' netlists names the top's own reference
# registers, since its mean would take in the tiles' flops.
if {[info exists ::env(RAST_REFERENCE_PINS)]} {
  set core [list -clock clk -reference_pin [get_pins [dict get $::env(RAST_REFERENCE_PINS) clk]]]
  set fabric [list -clock fab_clk -reference_pin [get_pins [dict get $::env(RAST_REFERENCE_PINS) fab_clk]]]
}

# The flow holds every input RAST_INPUT_HOLD_MARGIN ps above its hold budget,
# because flat timing, whose mean arrival takes in the tiles' flops, reads the
# inputs' hold lower than the top alone.
set input_hold 0
if {![info exists ::env(SIGNOFF_MODE)]} {
  set input_hold [expr {-$::env(RAST_INPUT_HOLD_MARGIN)}]
}

# INGRESS, FAB_CLK
set ingress_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$fabric -max 1000 $ingress_inputs
set_input_delay {*}$fabric -min $input_hold $ingress_inputs
set_output_delay {*}$fabric -max 1000 [get_ports s_axis_tready]
set_output_delay {*}$fabric -min 0 [get_ports s_axis_tready]

# ROW OUTPUT, CLK
set row_outputs [get_ports {row_data[*] row_valid row_last}]
set_input_delay {*}$core -max 360 [get_ports row_ready]
set_input_delay {*}$core -min $input_hold [get_ports row_ready]
set_output_delay {*}$core -max 360 $row_outputs
set_output_delay {*}$core -min 0 $row_outputs

# STATUS, CLK
set_output_delay {*}$core -max 360 [get_ports sts_*]
set_output_delay {*}$core -min 0 [get_ports sts_*]

# TEST PORTS
# Chains 0 to 71 shift in clk and chains 72 and 73 in fab_clk. Each side of a
# test port gets 20% of its clock's period.
set core_test_inputs [get_ports scan_en]
set core_test_outputs {}
for {set chain 0} {$chain < 72} {incr chain} {
  lappend core_test_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_test_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max [expr {0.2 * $clk_period}] $core_test_inputs
set_input_delay {*}$core -min $input_hold $core_test_inputs
set_output_delay {*}$core -max [expr {0.2 * $clk_period}] $core_test_outputs
set_output_delay {*}$core -min 0 $core_test_outputs

# Scan enable is registered once in each domain (scan_en_core_q in clk,
# scan_en_fab_q in fab_clk), so the flow budgets it against each clock, and
# each clock's budget reaches only that clock's register. The tester changes it
# with both shift clocks stopped, so no path launched in one clock through this
# port is captured in the other. Sign-off holds scan_en in both modes, where
# these paths do not exist.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}$fabric -max [expr {0.2 * $fabric_period}] -add_delay [get_ports scan_en]
  set_input_delay {*}$fabric -min $input_hold -add_delay [get_ports scan_en]
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks fab_clk]
  set_false_path -from [get_clocks fab_clk] -through [get_ports scan_en] -to [get_clocks clk]
}

set fabric_test_inputs [get_ports {scan_in[72] scan_in[73]}]
set fabric_test_outputs [get_ports {scan_out[72] scan_out[73]}]
set_input_delay {*}$fabric -max [expr {0.2 * $fabric_period}] $fabric_test_inputs
set_input_delay {*}$fabric -min $input_hold $fabric_test_inputs
set_output_delay {*}$fabric -max [expr {0.2 * $fabric_period}] $fabric_test_outputs
set_output_delay {*}$fabric -min 0 $fabric_test_outputs

# Functional sign-off leaves out two kinds of scan path. The flow keeps their
# budgets.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # scan_out shows the last flop of each chain and is read only in shift.
  set_false_path -to [get_ports scan_out*]

  # The tile's views check scan_in at its pins in every mode, while inside the
  # tile scan_en_q deselects every SI pin.
  set_false_path -through [get_pins {u_tile_*/scan_in[*]}]
}

# ASYNCHRONOUS RESETS
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock fab_clk [get_ports fab_rst_n]

# Both resets assert asynchronously and are released through a synchronizer in
# their own domain, so only their wire delay is bounded, to one core period.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n fab_rst_n}] $clk_period
set_false_path -hold -from [get_ports {rst_n fab_rst_n}]

# CLOCK CROSSINGS
# The ingress FIFO passes Gray-coded pointers and its data between the
# asynchronous clocks, and each synchronized reset is synchronized again into
# the other domain. These paths are bounded to one core period without clock
# latency, so that a pointer change settles within one cycle of either clock.
# Hold between asynchronous clocks has no meaning.
set_max_delay -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks clk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fab_clk] $clk_period
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fab_clk]
