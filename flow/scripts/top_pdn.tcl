source [file join [file dirname [info script]] top_plan.tcl]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $dbu}]
set columns [plan_columns $core_west [expr {double([$core xMax]) / $dbu}]]

# SPINE GRID
# M1 and M2 rails and M5 and M6 straps serve the spine's rows. M7 straps,
# an M8 and M9 mesh and the supply pins on M9 serve the whole macro.
set strap_width 0.544
set strap_spacing 0.6
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps over the spine at the strap period
set spine_west [expr {[dict get $columns spine_west] - $core_west}]
set spine_width [expr {[dict get $columns spine_east] - [dict get $columns spine_west]}]
set spine_straps [expr {int(ceil($spine_width / $::env(RAST_STRAP_PERIOD)))}]
set spine_pitch [expr {$spine_width / $spine_straps}]
add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing $strap_spacing \
  -pitch [plan_snap $spine_pitch 0.064] -offset [plan_snap [expr {$spine_west + $spine_pitch / 2 - $strap_width}] 0.064] \
  -number_of_straps $spine_straps

# M7 straps over the tiles, one pair in each gap between reserved bands
set m7 [[ord::get_db_tech] findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
foreach west_band [lrange $bands 0 end-1] east_band [lrange $bands 1 end] {
  set gap_west [lindex $west_band 1]
  set gap_east [lindex $east_band 0]
  if {$gap_east - $gap_west > 2 * $::env(RAST_STRAP_PERIOD) * $dbu} {
    continue
  }
  set centre [expr {($gap_west + $gap_east) / 2.0 / $dbu - $core_west}]
  add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing $strap_spacing \
    -offset [plan_snap [expr {$centre - $strap_width - $strap_spacing / 2}] 0.064] -number_of_straps 1 \
    -pitch [expr {2 * ($strap_width + $strap_spacing)}]
}

add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 5.0

# pdngen's via arrays between M6 and M7 and between M8 and M9 break the cut
# spacing rules, so their cut pitch is set.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILES
# A tile's supply pins are its M6 straps, which the M7 straps cross.
define_pdn_grid -name tile -macro -cells rast_tile -voltage_domains CORE -orient {R0 MY}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# SRAMS
# The SRAM's supply pins are M4 bars across the macro, reached by M5 straps
# over it and joined to the M6 straps of the spine.
# The halo clears the spine's M5 straps off the SRAM. pdngen ends them a
# spacing outside it, so with the rows' full halo they stopped short of the
# outer rail of the row next to the SRAM's south or north edge, and that rail
# ran 27 um on M1 and M2 alone. North and south, the halo is one row less.
# Where a strap then ends partly on an M6 strap, pdngen leaves that via out
# with PDN-0110 (eight at the south edges of u_sram_0 and u_sram_4).
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set sram_halo_x $::env(MACRO_ROWS_HALO_X)
set sram_halo_y [expr {$::env(MACRO_ROWS_HALO_Y) - $row_height}]
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE -orient {R0 MY} \
  -halo [list $sram_halo_x $sram_halo_y $sram_halo_x $sram_halo_y]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
