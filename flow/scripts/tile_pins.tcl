proc bus_bits {name high low} {
  set bits {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# PIN ORDER
# Signal pins lie on the east edge, which faces the spine, because west tiles
# are placed R0 and east tiles MY. From north to south they follow the data
# flow. The frame settings come first, then clock, reset and test inputs, the
# bin words from the feeder with their credit, and last the fragment with its
# credit, the status and the chain outputs.
set pin_order [concat \
  cfg_frame [bus_bits cfg_threshold 9 0] [bus_bits cfg_offset 16 0] sts_clear \
  clk rst_n scan_en [bus_bits scan_in 7 0] \
  feed_valid feed_end [bus_bits feed_data 127 0] feed_credit \
  frag_credit frag_valid [bus_bits frag_data 63 0] sts_aet_overflow \
  [bus_bits scan_out 7 0]]

# EVERY PORT ONCE
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
if {[lsort $ports] ne [lsort $pin_order]} {
  error "tile pins: the port list differs from the pin order"
}

# EVEN SPACING ON M4
# The pins are spread over the edge between the core's corners, so that the
# top routes them without crowding its M4. Each is centred on an M4 track, so
# that it stays on the top's tracks wherever the tile is placed on them.
set m4 [[ord::get_db_tech] findLayer M4]
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] track_origin track_count track_step
set length [expr {round(0.24 * [$block getDbUnitsPerMicron])}]
set half_width [expr {[$m4 getWidth] / 2}]
set step [expr {double([$core yMax] - [$core yMin]) / ([llength $pin_order] - 1)}]

set index 0
foreach name $pin_order {
  set y [expr {[$core yMax] - $index * $step}]
  set y [expr {$track_origin + round(($y - $track_origin) / $track_step) * $track_step}]
  set pin [odb::dbBPin_create [$block findBTerm $name]]
  odb::dbBox_create $pin $m4 [expr {[$die xMax] - $length}] [expr {$y - $half_width}] \
    [$die xMax] [expr {$y + $half_width}]
  $pin setPlacementStatus FIRM
  incr index
}
