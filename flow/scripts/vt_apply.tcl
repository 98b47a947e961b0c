# VT RECOVERY
# The swaps that the recovery stage chose are applied before the final
# database, netlist and DEF are written, so that the GDS, the views and
# sign-off all read them. Each line names an instance, its master and its
# twin. The tree's buffers are dont-touch, so that flag is lifted for the swap.
set swaps_file $::env(RESULTS_DIR)/6_1_vt_swaps.txt
if {![file readable $swaps_file]} {
  error "vt recovery: no swap list $swaps_file"
}
set block [ord::get_db_block]
set db [ord::get_db]
set stream [open $swaps_file]
set applied 0
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [regexp -all -inline {\S+} $line] name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "vt recovery: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $from} {
    error "vt recovery: $name is [[$inst getMaster] getName], not $from"
  }
  set master [$db findMaster $to]
  if {$master eq "NULL"} {
    error "vt recovery: no master $to"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $held
  incr applied
}
close $stream
puts "vt recovery: $applied cells swapped from $swaps_file"
