# Insertion delay and skew of every clock at its registers, after the tree.
# At the top, each tile's flops are reported as its clock pin's arrival plus
# the middle of the tile view's clock tree paths.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(RAST_CLOCK_STAGE)
load_design $stage.odb $stage.sdc
set ::clock_tree_built 1
source $::env(RAST_SDC_FILE)
set_propagated_clock [all_clocks]
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  # Each corner reads the extraction under its own name.
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
  }
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  # As the flow estimates the tree after it is built (top_pre_cts.tcl)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

proc percentile {sorted fraction} {
  return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}

# REGISTERS
set arrivals {}
set register_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match "ICG*" [$master getName]]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  dict lappend arrivals [get_name $clocks] [get_property $pin arrival_max_rise]
  dict set register_pins [$iterm getInst] [list [get_name $clocks] $pin]
}
if {[dict size $arrivals] == 0} {
  error "clock report: no register with a propagated clock"
}

set report [open $::env(REPORTS_DIR)/clock_report_$stage.rpt w]
puts $report "corners: $::env(CORNERS)"
puts "clock report: corners $::env(CORNERS)"
foreach clock [lsort [dict keys $arrivals]] {
  set sorted [lsort -real [dict get $arrivals $clock]]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / double([llength $sorted])}]
  set line [format "%s: %d registers, insertion min %.1f P1 %.1f mean %.1f P99 %.1f max %.1f ps, skew P1-P99 %.1f ps, min-max %.1f ps" \
    $clock [llength $sorted] [lindex $sorted 0] [percentile $sorted 0.01] $mean \
    [percentile $sorted 0.99] [lindex $sorted end] \
    [expr {[percentile $sorted 0.99] - [percentile $sorted 0.01]}] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  puts $report $line
  puts "clock report: $line"
}

# PORT REGISTERS
# Each register on a port path, against the mean of all registers on its
# clock. The bar is 5% of the period, or 30 ps where that is more.
source [file join [file dirname [info script]] port_registers.tcl]
set offsets {}
foreach inst [port_registers 1] {
  if {![dict exists $register_pins $inst]} {
    continue
  }
  lassign [dict get $register_pins $inst] clock pin
  dict lappend offsets $clock [list [get_property $pin arrival_max_rise] [$inst getName]]
}
foreach clock [lsort [dict keys $offsets]] {
  set values [dict get $arrivals $clock]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set bar [expr {max(0.05 * [get_property [get_clocks $clock] period], 30.0)}]
  set worst {0 ""}
  set over 0
  set early 0
  set late 0
  foreach entry [dict get $offsets $clock] {
    lassign $entry arrival name
    set offset [expr {$arrival - $mean}]
    set early [expr {min($early, $offset)}]
    set late [expr {max($late, $offset)}]
    if {abs($offset) > abs([lindex $worst 0])} {
      set worst [list $offset $name]
    }
    if {abs($offset) > $bar} {
      incr over
    }
  }
  set line [format "%s: %d port registers from %+.1f to %+.1f ps of the mean %.1f ps, worst %+.1f ps (%s), %d over %.1f ps" \
    $clock [llength [dict get $offsets $clock]] $early $late $mean {*}$worst $over $bar]
  puts $report $line
  puts "clock report: $line"
}

# CLOCK SLEW
# Worst transition at the registers' clock pins in this session's corners.
set slews {}
dict for {inst entry} $register_pins {
  set pin [lindex $entry 1]
  lappend slews [list [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}] [$inst getName]]
}
set slews [lsort -real -index 0 -decreasing $slews]
set over_limit 0
set over_margin 0
foreach entry $slews {
  if {[lindex $entry 0] > 60.0} {
    incr over_limit
  }
  if {[lindex $entry 0] > 50.0} {
    incr over_margin
  }
}
set line [format "clock slew: worst %.1f ps (%s), %d pins over 60 ps, %d over 50 ps" {*}[lindex $slews 0] $over_limit $over_margin]
puts $report $line
puts "clock report: $line"

# SLACK
set line [format "slack: setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $report $line
puts "clock report: $line"

# TILES
set tiles [lsearch -all -inline -exact [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] rast_tile]
if {[llength $tiles] > 0} {
  set view [open $::env(RAST_TILE_VIEWS)/rast_tile_slow.lib]
  set text [read $view]
  close $view
  if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> low] ||
      ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> high]} {
    error "clock report: no clock tree paths in the tile's slow view"
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "rast_tile"} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    set line [format "%s: pin %.1f ps, flops %.1f ps (tile tree %.1f to %.1f)" [$inst getName] $arrival \
      [expr {$arrival + ($low + $high) / 2.0}] $low $high]
    puts $report $line
    puts "clock report: $line"
  }
}
close $report
