set out  $::env(FE_SYNTH_OUT)
set vt   $::env(FE_VT)
set nldm [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]

read_liberty [file join $nldm asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
foreach group {AO INVBUF OA SIMPLE} {
  foreach lib [glob [file join $nldm asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]] {
    read_liberty $lib
  }
}
if {$vt ne "RVT"} {
  read_liberty [file join $nldm asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
}
read_verilog $out.v
link_design rast_front_end

# CLOCKS
create_clock -name clk -period 888.9 [get_ports clk]
create_clock -name fab_clk -period 2000 [get_ports fab_clk]
set_clock_groups -asynchronous -group clk -group fab_clk
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# REGISTER TO REGISTER STAGES
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 1 -format full_clock_expanded -digits 1
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 30 -endpoint_path_count 1 -format end -digits 1
report_worst_slack -max -digits 1
report_wns -digits 1
report_tns -digits 1
