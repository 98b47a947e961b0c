source [file join [file dirname [info script]] scan_cells.tcl]
source [file join [file dirname [info script]] top_plan.tcl]

# CELL AREA OF THE TOP'S OWN LOGIC WITH SCAN FLOPS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set twin [scan_twin $master]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# OUTLINE
# The height is the taller of the two stacks. The centre strip is as wide as
# the logic needs at the spine's utilization, less the two feeder strips,
# whose inner edges lose a macro halo each side.
set stack [plan_stack]
set core_height [expr {ceil([dict get $stack column_height] / 0.27 - 1e-6) * 0.27}]
set halo $::env(MACRO_ROWS_HALO_X)
set strip $::env(RAST_FEEDER_STRIP)
set spine_cells [expr {$cell_area / ($::env(RAST_TOP_UTILIZATION) / 100.0) / $core_height}]
set centre [expr {max($::env(RAST_CENTRE_MIN), $spine_cells - 2 * ($strip - 2 * $halo) + 4 * $halo)}]
set core_width [expr {2 * ([dict get $stack tile_width] + $strip + [dict get $stack sram_width]) + $centre}]
set core_width [expr {ceil($core_width / 0.054) * 0.054}]

set margin $::env(RAST_CORE_MARGIN)
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "outline: %.0f um2 of cells with scan flops, centre strip %.1f um, core %.2f x %.2f um" \
  $cell_area $centre $core_width $core_height]
