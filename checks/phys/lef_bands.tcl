# The chip's router uses the reserved M7 bands over the whole outline, so the
# top's abstract must hold no M7 obstruction or pin inside them. The bands are
# the M7 routing obstructions of the final database.
set odb_file $::env(PHYS_TOP_ODB)
set lef_file $::env(PHYS_TOP_LEF)
foreach path [list $odb_file $lef_file] {
  if {![file readable $path]} {
    puts "FAIL: no file $path"
    exit 1
  }
}

# BANDS
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend bands [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  }
}
if {[llength $bands] == 0} {
  puts "FAIL: no reserved M7 band in $odb_file"
  exit 1
}

# ABSTRACT
# Rectangles on M7, in obstructions and in pin ports
set stream [open $lef_file]
set macro ""
set layer ""
set section ""
set rectangles {}
set counted 0
while {[gets $stream line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    MACRO { set macro [lindex $words 1] }
    OBS { set section obstruction }
    PIN { set section "pin [lindex $words 1]" }
    LAYER { set layer [lindex $words 1] }
    RECT {
      incr counted
      if {$layer eq "M7"} {
        lappend rectangles [list $section {*}[lrange $words 1 4]]
      }
    }
  }
}
close $stream
if {$macro ne $::env(PHYS_TOP_NAME) || $counted == 0} {
  puts "FAIL: $lef_file holds no rectangles of macro $::env(PHYS_TOP_NAME)"
  exit 1
}

set inside 0
foreach rectangle $rectangles {
  lassign $rectangle section xlo ylo xhi yhi
  foreach band $bands {
    lassign $band bxlo bylo bxhi byhi
    if {$xlo < $bxhi && $xhi > $bxlo && $ylo < $byhi && $yhi > $bylo} {
      incr inside
      if {$inside <= 5} {
        puts "FAIL: $section M7 rectangle $xlo $ylo $xhi $yhi lies in the band from x $bxlo to $bxhi"
      }
    }
  }
}
puts "lef bands: [llength $bands] reserved M7 bands, [llength $rectangles] M7 rectangles of $counted in $lef_file"
if {$inside > 0} {
  puts "FAIL: $inside M7 rectangles of the abstract lie in reserved bands"
  exit 1
}
puts "pass: no M7 rectangle of the abstract lies in a reserved band"
