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

# STACKS IN THE FROZEN OUTLINE
# The macros' sizes come from their abstracts, so a tile that grew would not
# fit the outline any more.
lassign $::env(CORE_AREA) x0 y0 x1 y1
set core_width [expr {$x1 - $x0}]
set core_height [expr {$y1 - $y0}]
set stack [plan_stack]
set halo $::env(MACRO_ROWS_HALO_X)
set strip $::env(RAST_FEEDER_STRIP)
set centre [expr {$core_width - 2 * ([dict get $stack tile_width] + $strip + [dict get $stack sram_width])}]
if {[dict get $stack column_height] > $core_height || $centre <= 4 * $halo} {
  error [format "outline: the stacks (%.2f um high) and the centre strip (%.2f um) do not fit the core %.2f x %.2f um" \
    [dict get $stack column_height] $centre $core_width $core_height]
}

# The spine's logic stands in the centre strip and the two feeder strips, each
# less a macro halo on both sides.
set spine_area [expr {($centre - 4 * $halo + 2 * ($strip - 2 * $halo)) * $core_height}]
puts [format "outline: frozen core %.2f x %.2f um, centre strip %.1f um, %.0f um2 of cells with scan flops, %.1f%% of the spine" \
  $core_width $core_height $centre $cell_area [expr {100.0 * $cell_area / $spine_area}]]
