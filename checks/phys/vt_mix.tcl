# TARGETS
# The specification's budget counts cells. Area is reported beside it.
set slvt_max 25.0
set rvt_min 30.0

set odb_file $::env(PHYS_ODB)
set level $::env(PHYS_LEVEL)
if {![file readable $odb_file]} {
  puts "FAIL: no database $odb_file"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]

# CELLS BY THRESHOLD
# Every standard cell of the level's own netlist counts, the clock tree, the
# tie cells and the repair buffers too. Macros (tiles and SRAMs), fillers,
# decaps and tap cells carry no logic and are left out.
set area [dict create SL 0.0 R 0.0 L 0.0]
set count [dict create SL 0 R 0 L 0]
set excluded [dict create macro 0 filler 0 decap 0 tap 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr excluded macro
  } elseif {[string match FILLER* $name]} {
    dict incr excluded filler
  } elseif {[string match DECAP* $name]} {
    dict incr excluded decap
  } elseif {[string match TAPCELL* $name]} {
    dict incr excluded tap
  } elseif {[regexp {_ASAP7_75t_(SL|R|L)$} $name -> vt]} {
    dict set area $vt [expr {[dict get $area $vt] + double([$master getWidth]) * [$master getHeight]}]
    dict incr count $vt
  } else {
    lappend unknown $name
  }
}
if {[llength $unknown] > 0} {
  puts "FAIL: $level: cells of no known threshold [lrange [lsort -unique $unknown] 0 4]"
  exit 1
}

set total_area [tcl::mathop::+ {*}[dict values $area]]
set total_count [tcl::mathop::+ {*}[dict values $count]]
if {$total_count == 0} {
  puts "FAIL: $level: no standard cells in $odb_file"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
puts [format "vt mix: %s in %s, %d cells, %.1f um2" $level $odb_file $total_count [expr {$total_area / $dbu / $dbu}]]
puts "vt mix: left out [dict get $excluded macro] macros, [dict get $excluded filler] fillers,\
  [dict get $excluded decap] decaps, [dict get $excluded tap] tap cells"
foreach {vt label} {SL SLVT L LVT R RVT} {
  puts [format "vt mix: %s %-4s %5.1f%% of cells (%d), %5.1f%% of area" $level $label \
    [expr {100.0 * [dict get $count $vt] / $total_count}] [dict get $count $vt] \
    [expr {100.0 * [dict get $area $vt] / $total_area}]]
}

# JUDGED BY COUNT
set slvt [expr {100.0 * [dict get $count SL] / $total_count}]
set rvt [expr {100.0 * [dict get $count R] / $total_count}]
set failures 0
if {$slvt > $slvt_max} {
  puts [format "FAIL: %s SLVT %.1f%% of cells, at most %.0f%%" $level $slvt $slvt_max]
  incr failures
}
if {$rvt < $rvt_min} {
  puts [format "FAIL: %s RVT %.1f%% of cells, at least %.0f%%" $level $rvt $rvt_min]
  incr failures
}
if {$failures > 0} {
  exit 1
}
puts "vt mix: $level passed"
