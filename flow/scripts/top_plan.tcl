# Width and height of a master in microns, from the tile's abstract or the
# SRAM's LEF.
proc plan_master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "top plan: no master $name"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc plan_snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Tile pitch and SRAM pitch. Tiles are stacked with the SRAM pitch where that
# leaves a channel of at most RAST_CHANNEL_MAX, else at that channel, with both
# columns centred on each other. Pitches are whole M4 tracks (48 nm), so that
# the macros' M4 pins stay on the top's tracks.
proc plan_stack {} {
  lassign [plan_master_size rast_tile] tile_width tile_height
  lassign [plan_master_size fakeram_256x128] sram_width sram_height
  set track 0.048
  set pitch [expr {max($tile_height + $::env(RAST_CHANNEL_MIN), $sram_height)}]
  set pitch [expr {ceil($pitch / $track - 1e-6) * $track}]
  set tile_pitch $pitch
  if {$pitch - $tile_height > $::env(RAST_CHANNEL_MAX)} {
    set tile_pitch [expr {floor(($tile_height + $::env(RAST_CHANNEL_MAX)) / $track + 1e-6) * $track}]
  }
  set tile_column [expr {3 * $tile_pitch + $tile_height}]
  set sram_column [expr {3 * $pitch + $sram_height}]
  return [dict create tile_width $tile_width tile_height $tile_height \
    sram_width $sram_width sram_height $sram_height \
    tile_pitch $tile_pitch sram_pitch $pitch \
    column_height [expr {max($tile_column, $sram_column)}]]
}

# West edges of the four columns and the spine between the tiles, for a core
# from core_west to core_east. The tile columns stand at the core's edges, and
# each tile faces its SRAM across a feeder strip. The centre strip between the
# SRAM columns holds the front end, the binner and the row join.
proc plan_columns {core_west core_east} {
  set stack [plan_stack]
  set tile_width [dict get $stack tile_width]
  set sram_width [dict get $stack sram_width]
  set strip $::env(RAST_FEEDER_STRIP)
  return [dict create \
    west_tile $core_west \
    west_sram [plan_snap [expr {$core_west + $tile_width + $strip}] 0.054] \
    east_sram [plan_snap [expr {$core_east - $tile_width - $strip - $sram_width}] 0.054] \
    east_tile [expr {$core_east - $tile_width}] \
    spine_west [expr {$core_west + $tile_width}] \
    spine_east [expr {$core_east - $tile_width}]]
}
