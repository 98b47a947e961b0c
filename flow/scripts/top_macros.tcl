source [file join [file dirname [info script]] top_plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $dbu}]
set core_east [expr {double([$core xMax]) / $dbu}]
set core_south [expr {double([$core yMin]) / $dbu}]
set core_north [expr {double([$core yMax]) / $dbu}]
set stack [plan_stack]
set columns [plan_columns $core_west $core_east]

# Instances by master, in the order of their index in the name (u_tile_3,
# u_sram_3.u_ram).
proc instances_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName] -> index]} {
      lappend found [list $index $inst]
    }
  }
  if {[llength $found] != 8} {
    error "top macros: [llength $found] instances of $master, expected 8"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# MACROS
# Tiles 0 to 3 stand from north to south in the west column, 4 to 7 in the
# east column. West tiles and SRAMs are R0 and east ones MY, so the tiles' pins
# and the SRAMs' pins face each other across the feeder strip. Both stacks are
# centred on the core.
set tiles [instances_of rast_tile {u_tile_([0-9]+)}]
set srams [instances_of fakeram_256x128 {u_sram_([0-9]+)}]
set height [expr {$core_north - $core_south}]

foreach {kind instances size pitch} [list \
    tile $tiles [dict get $stack tile_height] [dict get $stack tile_pitch] \
    sram $srams [dict get $stack sram_height] [dict get $stack sram_pitch]] {
  set column_height [expr {3 * $pitch + $size}]
  set south [expr {$core_south + floor(($height - $column_height) / 2 / 0.048) * 0.048}]
  set index 0
  foreach inst $instances {
    set row [expr {$index % 4}]
    set side [expr {$index < 4 ? "west" : "east"}]
    set x [dict get $columns ${side}_$kind]
    set y [expr {$south + (3 - $row) * $pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
      -orientation [expr {$side eq "west" ? "R0" : "MY"}]
    incr index
  }
}

# ROWS IN THE SPINE ONLY
# The tile columns hold tiles and plain channels, so every row is cut back to
# the spine, a keep-out away from the tiles' pin edges.
set keepout $::env(RAST_TILE_KEEPOUT)
set spine_west [expr {round(([dict get $columns spine_west] + $keepout) * $dbu)}]
set spine_east [expr {round(([dict get $columns spine_east] - $keepout) * $dbu)}]
foreach row [$block getRows] {
  set site [$row getSite]
  set name [$row getName]
  set orient [$row getOrient]
  lassign [$row getOrigin] x y
  set width [$site getWidth]
  set first [expr {$x + int(ceil(double($spine_west - $x) / $width)) * $width}]
  set count [expr {($spine_east - $first) / $width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $first $y $orient HORIZONTAL $count $width
}

# RESERVED M7 BANDS
# A third of the M7 tracks over the whole outline belongs to the other
# stripes' row buses. It is drawn as obstructions over the tile columns, in
# bands between the top's M7 straps. Each column holds straps at the centres of
# n equal periods of at most RAST_STRAP_PERIOD, so no point of a tile's M6 grid
# is more than half a period from an M7 via. The bands fill the middle of each
# period and half bands the column edges.
set m7 [[ord::get_db_tech] findLayer M7]
set tracks [$block findTrackGrid $m7]
lassign [$tracks getGridPatternX 0] track_origin track_count track_step
set die_tracks [expr {([$die xMax] - [$die xMin]) / $track_step}]
set reserved [expr {round($die_tracks / 3.0)}]
set tile_width [dict get $stack tile_width]
set periods [expr {int(ceil($tile_width / $::env(RAST_STRAP_PERIOD)))}]

proc add_band {x_first_track x_last_track} {
  global m7 block die track_origin track_step
  set west [expr {$track_origin + $x_first_track * $track_step - $track_step / 2}]
  set east [expr {$track_origin + $x_last_track * $track_step + $track_step / 2}]
  odb::dbObstruction_create $block $m7 $west [$die yMin] $east [$die yMax]
}

foreach side {west east} share [list [expr {$reserved - $reserved / 2}] [expr {$reserved / 2}]] {
  set west [expr {round([dict get $columns ${side}_tile] * $dbu)}]
  set period [expr {double($tile_width) * $dbu / $periods}]
  set band [expr {$share / $periods}]
  set extra [expr {$share - $band * $periods}]
  set east [expr {$west + round($tile_width * $dbu)}]
  set first_track [expr {int(ceil((double($west - $track_origin) + $track_step / 2.0) / $track_step))}]
  set last_track [expr {int(floor((double($east - $track_origin) - $track_step / 2.0) / $track_step))}]

  # Half bands at the column edges, whole bands between the straps
  add_band $first_track [expr {$first_track + $band / 2 - 1}]
  add_band [expr {$last_track - ($band - $band / 2) + 1}] $last_track
  for {set index 1} {$index < $periods} {incr index} {
    set width [expr {$band + ($index <= $extra ? 1 : 0)}]
    set centre [expr {round(($west + $index * $period - $track_origin) / $track_step)}]
    add_band [expr {$centre - $width / 2}] [expr {$centre - $width / 2 + $width - 1}]
  }
}
