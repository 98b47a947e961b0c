source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [expr {[info exists ::env(RAST_CHECK_ODB)] ? $::env(RAST_CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# SIZE
set block [ord::get_db_block]
set cells 0
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
puts [format "cells: %d, %.0f um2 without taps" $cells [expr {double($area) / $dbu / $dbu}]]
report_design_area

# TIMING
# Setup is worst at the slow corner and hold at the fast one.
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -format summary
report_checks -corner slow -path_delay max -format full_clock_expanded -fields {fanout cap slew}
