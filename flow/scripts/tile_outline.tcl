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

# SQUARE CORE ON THE SITE GRID
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set side [expr {sqrt($cell_area / ($::env(RAST_UTILIZATION) / 100.0))}]
set core_width [expr {ceil($side / $site_width) * $site_width}]
set core_height [expr {ceil($side / $row_height) * $row_height}]
set margin $::env(RAST_CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "outline: %.1f um2 of cells with scan flops, core %.3f x %.3f um at %s%%" \
  $cell_area $core_width $core_height $::env(RAST_UTILIZATION)]
