source [file join [file dirname [info script]] vt_session.tcl]
set step $::env(RAST_VT_STEP)
set mode $::env(RAST_VT_MODE)
set block [ord::get_db_block]
set report_file $::env(REPORTS_DIR)/vt_${step}_${mode}.txt
set report [open $report_file w]
puts $report "# vt recovery figures: $::env(DESIGN_NAME), $stage.odb, mode $mode, step $step"

proc record {key value} {
  global report
  puts $report "$key $value"
  puts "vt report: $key $value"
}

proc picoseconds {seconds} {
  if {abs($seconds) > 1e-3} {
    return inf
  }
  return [format %.2f [expr {$seconds * 1e12}]]
}

# WORST SLACK
# Setup at SS and hold at FF, as sign-off judges them, and hold at SS beside
foreach {scene delay key} {slow max setup_ss slow min hold_ss fast min hold_ff} {
  set scene_object [sta::find_scene $scene]
  record ${key}_ps [picoseconds [sta::worst_slack_scene $scene_object $delay]]
  record ${key}_tns_ps [picoseconds [sta::total_negative_slack_scene_cmd $scene_object $delay]]
}

# KNOWN RISKS
# Worst slack over the paths of each group, from the summary of report_checks
proc group_slack {scene delay arguments} {
  sta::redirect_string_begin
  report_checks {*}$arguments -scenes $scene -path_delay $delay -format slack_only
  set text [sta::redirect_string_end]
  set worst inf
  foreach line [split $text "\n"] {
    if {[regexp {^\S+\s+(-?[0-9.]+)\s*$} $line -> slack]} {
      if {$worst eq "inf" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc instances_matching {pattern} {
  set found {}
  foreach inst [get_cells *] {
    if {[string match $pattern [get_full_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "vt report: no instance matches $pattern"
  }
  return $found
}

set groups {}
if {$::env(DESIGN_NAME) eq "rast_tile"} {
  dict set groups column_loop [list -to [get_pins -hierarchical g_group*g_column*u_column.total*/D]]
  dict set groups feeder_bus [list -from [get_ports {feed_valid feed_end feed_data*}]]
  dict set groups offset_threshold_ports [list -from [get_ports {cfg_offset* cfg_threshold*}]]
  dict set groups offset_threshold_fanout [list -from [concat [instances_matching {offset\[*}] [instances_matching {start_value\[*}]]]
} else {
  dict set groups feeder_bus [list -to [get_pins {u_tile_*/feed_valid u_tile_*/feed_end u_tile_*/feed_data*}]]
  dict set groups offset_threshold_fanout [list -to [get_pins {u_tile_*/cfg_offset* u_tile_*/cfg_threshold*}]]
}
dict for {name arguments} $groups {
  record risk_${name}_setup_ss_ps [group_slack slow max $arguments]
  record risk_${name}_hold_ff_ps [group_slack fast min $arguments]
}

# LEAKAGE
# The level's own cells, without the macros, at SS and at TT. The total group
# leads the result, then sequential, combinational, clock, macro and pad, each
# as internal, switching, leakage and total.
foreach {scene key} {slow ss typical tt} {
  if {[sta::find_scene $scene] eq "NULL"} {
    continue
  }
  set power [sta::design_power [sta::find_scene $scene]]
  record leakage_${key}_uw [format %.3f [expr {([lindex $power 2] - [lindex $power 18]) * 1e6}]]
}

# THRESHOLD MIX
# Counted as the Vt mix check counts: every standard cell but fillers, decaps
# and tap cells
set dbu [$block getDbUnitsPerMicron]
foreach vt {SL L R} {
  set count($vt) 0
  set area($vt) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|R|L)$} [$master getName] -> vt]} {
    incr count($vt)
    set area($vt) [expr {$area($vt) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
foreach vt {SL L R} {
  record cells_$vt $count($vt)
  record area_${vt}_um2 [format %.2f $area($vt)]
}

# SLACK BY INSTANCE
# Worst setup and hold slack over each cell's pins, for the recovery step, in
# the constraints' unit (ps), then the worst hold at its data inputs (paths it
# captures) and at its outputs (paths it launches)
if {[info exists ::env(RAST_VT_SLACKS)]} {
  set stream [open $::env(REPORTS_DIR)/vt_${step}_${mode}_slack.txt w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      continue
    }
    set setup 1e6
    set hold 1e6
    set capture 1e6
    set launch 1e6
    foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
      set setup [expr {min($setup, [get_property $pin slack_max])}]
      set hold [expr {min($hold, [get_property $pin slack_min])}]
      if {[get_property $pin direction] eq "output"} {
        set launch [expr {min($launch, [get_property $pin slack_min])}]
      } elseif {[get_property $pin lib_pin_name] ne "CLK"} {
        set capture [expr {min($capture, [get_property $pin slack_min])}]
      }
    }
    puts $stream "[$inst getName] $setup $hold $capture $launch"
  }
  close $stream
}

close $report
