source [file join [file dirname [info script]] scan_cells.tcl]

# CELL AREA WITH SCAN FLOPS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# STARTING UTILIZATION IN THE FROZEN OUTLINE
lassign $::env(CORE_AREA) x0 y0 x1 y1
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
puts [format "outline: frozen core %.3f x %.3f um, %.1f um2 of cells with scan flops, %.1f%% at the start (planned %s%%)" \
  [expr {$x1 - $x0}] [expr {$y1 - $y0}] $cell_area [expr {100.0 * $cell_area / $core_area}] $::env(RAST_UTILIZATION)]
