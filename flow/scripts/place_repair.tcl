# SETUP REPAIR BEFORE THE TREE
# Setup is repaired once with ideal clocks, so that the tree and the repair
# after it start near closure. repair_timing strings dozens of buffers in
# series on some side paths (37 in the tile, with no slack gained), so strings
# of four or more are removed and the repair runs once more.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

proc report_place_slack {label} {
  puts [format "place repair: %s, WNS %.1f ps, TNS %.1f ps, %d cells" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::network_leaf_instance_count]]
}

proc remove_buffer_strings {shortest} {
  set block [ord::get_db_block]
  set next {}
  set fed {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]
        && [llength [$net getITerms]] == 2} {
      dict set next [[$driver getInst] getName] [$inst getName]
      dict set fed [$inst getName] 1
    }
  }
  set strings {}
  foreach head [dict keys $next] {
    if {[dict exists $fed $head]} {
      continue
    }
    set chain [list $head]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= $shortest} {
      lappend strings {*}$chain
    }
  }
  puts "place repair: [llength $strings] buffers in strings of $shortest or more removed"

  # remove_buffers with no names would strip every buffer in the design
  if {[llength $strings] > 0} {
    remove_buffers {*}$strings
    estimate_parasitics -placement
  }
}

report_place_slack "before repair"
repair_timing_helper -setup
remove_buffer_strings 4
repair_timing_helper -setup
remove_buffer_strings 4
report_place_slack "after repair"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_place_slack "legalized"
