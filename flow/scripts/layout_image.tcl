read_db [expr {[info exists ::env(RAST_CHECK_ODB)] ? $::env(RAST_CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shapes_file $::env(OBJECTS_DIR)/layout_image.txt
set shapes [open $shapes_file w]

proc put_box {kind box} {
  global shapes dbu
  puts $shapes [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

put_box die [$block getDieArea]

# CELLS
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch -regexp -- $master {
    {^fakeram} {set kind sram}
    {^rast_tile} {set kind tile}
    {^SDF} {set kind flop}
    {^(DFF|ASYNC)} {set kind flop}
    {^ICG} {set kind gate}
    {^(BUF|HB|INV)} {set kind buffer}
    {^(TAPCELL|FILL|DECAP)} {set kind tap}
    default {set kind logic}
  }
  put_box $kind [$inst getBBox]
}

# POWER STRAPS
# The tile shows its M5 and M6 straps, the top only its M7 straps, which lie
# between the reserved bands; the rest would hide the cells.
set strap_layers [expr {$::env(DESIGN_NAME) eq "rast_tile" ? {M5 M6} : {M7}}]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer in $strap_layers} {
        put_box [string tolower $layer] $wire
      }
    }
  }
}

# RESERVED BANDS AND PINS
foreach obstruction [$block getObstructions] {
  put_box reserved [$obstruction getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    put_box pin [$bterm getBBox]
  }
}
close $shapes

# PICTURE
# KLayout draws the shape list into RAST_IMAGE.
exec klayout -zz -r [file join [file dirname [info script]] layout_image.py] \
  -rd shapes=$shapes_file -rd image=$::env(RAST_IMAGE)
puts "layout image: $::env(RAST_IMAGE)"
