source [file join [file dirname [info script]] vt_session.tcl]
source [file join [file dirname [info script]] port_registers.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

# MARGINS
# In ps, derived in the Vt mix notes. A cell in shift mode keeps a period of
# setup slack in reserve, because only the functional session sees the swaps.
set setup_margin $::env(RAST_VT_SETUP_MARGIN)
set hold_margin $::env(RAST_VT_HOLD_MARGIN)
set shift_reserve $::env(RAST_VT_SHIFT_RESERVE)
set chunk_size $::env(RAST_VT_CHUNK)
# A swapped cell keeps the slew at the pins that it drives under sign-off's
# limit less a margin (RAST_VT_SLEW_LIMIT in ps, RAST_VT_SLEW_MARGIN in % of
# it). r18's tile met the limit before the stage and had 36 pins over it
# after, behind one placement buffer of 104 loads taken to RVT.
set slew_bound [expr {$::env(RAST_VT_SLEW_LIMIT) * (1.0 - $::env(RAST_VT_SLEW_MARGIN) / 100.0)}]

# LEAKAGE OF EACH MASTER AT SS
# The Liberty files give leakage by state only, so a master's figure is the
# mean over its states. It serves only to order the swaps.
set leakage {}
foreach path $::env(SLOW_LIB_FILES) {
  set stream [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $stream
  }
  set text [read $stream]
  close $stream
  foreach chunk [lrange [split [string map [list "\n  cell (" "\x01"] $text] "\x01"] 1 end] {
    regexp {^\s*"?([A-Za-z0-9_]+)} $chunk -> cell
    set values [regexp -all -inline {leakage_power \(\) \{\s*value : ([0-9.eE+-]+)} $chunk]
    set states [expr {[llength $values] / 2}]
    if {$states > 0} {
      dict set leakage $cell [expr {[tcl::mathop::+ {*}[lmap {match value} $values {set value}]] / $states}]
    }
  }
}
puts "vt recovery: leakage of [dict size $leakage] masters"

# SHIFT MODE SLACK
set shift {}
set stream [open $::env(REPORTS_DIR)/vt_before_shift_slack.txt]
while {[gets $stream line] >= 0} {
  lassign [regexp -all -inline {\S+} $line] name setup hold capture launch
  dict set shift $name [list $setup $hold $capture $launch]
}
close $stream

# CANDIDATES
# Macros, physical cells, dont-touch cells and every cell on a clock net keep
# their masters: the tree's buffers, clock gates and dummy loads, and the
# registers. A higher-threshold register has less clock pin capacitance, which
# moves its leaf's arrival and the paths of every register on the leaf, and
# the mean arrival that the port budgets count from.
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return [string match ICG* [[$inst getMaster] getName]]
}

# A higher-threshold cell has less input capacitance, so the cells that drive
# it get faster on all their paths. The rule below times those drivers in the
# functional session only. In shift mode, a driver with less than the hold
# margin and 1 ps of hold before the stage keeps its loads' thresholds: on
# r21b's tile, a load swapped from SLVT to RVT took a register's shift hold
# at FF from 3.03 to 2.96 ps (u_left_edge.high_fraction2[0] into
# high_scaled1[8]/SI).
proc drives_near_shift_hold {inst} {
  global hold_margin shift
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set name [[$driver getInst] getName]
    if {[dict exists $shift $name] && [lindex [dict get $shift $name] 1] < $hold_margin + 1} {
      return 1
    }
  }
  return 0
}

set candidates {}
set kept [dict create clock 0 dont_touch 0 shift 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L)$} $name]} {
    continue
  }
  if {[$inst isDoNotTouch]} {
    dict incr kept dont_touch
    continue
  }
  if {[on_clock_net $inst]} {
    dict incr kept clock
    continue
  }
  set shift_slack [dict get $shift [$inst getName]]
  if {[lindex $shift_slack 0] < $shift_reserve || [lindex $shift_slack 1] < $hold_margin
      || [drives_near_shift_hold $inst]} {
    dict incr kept shift
    continue
  }
  lappend candidates $inst
}
puts "vt recovery: [llength $candidates] candidates, kept $kept"
foreach inst $candidates {
  set original([$inst getName]) [[$inst getMaster] getName]
}

# RULE
# A cell may take a higher threshold while every path through its pins keeps
# the margins at every corner loaded (SS and FF). Two of its effects reach
# paths that do not pass through it. Its weaker output gives a slower slew at
# the cells that it drives, and the timer carries the worst slew at a pin into
# every path through it, so setup is also checked at those cells' outputs,
# and the slew itself at the pins that it drives. Its
# inputs load their drivers slightly less, which speeds up the drivers' other
# paths, so hold is also checked at those drivers.
proc cell_pins {inst} {
  global pins drivers loads sinks
  set name [$inst getName]
  if {![info exists pins($name)]} {
    set pins($name) [get_pins -of_objects [sta::find_instance $name]]
    set drivers($name) {}
    set loads($name) {}
    set sinks($name) {}
    foreach pin $pins($name) {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] == 0} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend drivers($name) {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
        lappend drivers($name) {*}[get_ports -quiet -of_objects $net -filter "direction == input"]
      } else {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          lappend sinks($name) $load
          lappend loads($name) {*}[get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"]
        }
      }
    }
  }
  return $pins($name)
}

proc meets_margins {inst} {
  global setup_margin hold_margin slew_bound drivers loads sinks
  foreach pin [cell_pins $inst] {
    if {[get_property $pin slack_max] < $setup_margin || [get_property $pin slack_min] < $hold_margin} {
      return 0
    }
  }
  foreach pin $sinks([$inst getName]) {
    if {[get_property $pin slew_max] > $slew_bound} {
      return 0
    }
  }
  foreach pin $loads([$inst getName]) {
    if {[get_property $pin slack_max] < $setup_margin} {
      return 0
    }
  }
  foreach pin $drivers([$inst getName]) {
    if {[get_property $pin slack_min] < $hold_margin} {
      return 0
    }
  }
  return 1
}

proc twin {master_name from to} {
  regsub "_ASAP7_75t_${from}\$" $master_name "_ASAP7_75t_${to}" name
  return $name
}

# CLOCK GATE BRANCHES
# The tree builder balances a clock gate's branch against the free branches
# only coarsely, and sign-off holds the port registers within 5% of the
# period of the mean arrival of every register on their clock. Where a gate's
# port registers lie more than RAST_VT_TRIM_OFFSET ps before that mean at SS
# or at FF, the buffers below the gate take the next higher threshold, and
# where they lie as far after it, the next lower. On r22's top the row join's
# slice gates of tiles 5 and 6 were 45 ps early at SS, and RVT buffers in
# their two levels moved them 18.5 ps later at SS and 4.7 ps at FF (r23). A
# branch moves only where each of its registers has the hold margin and
# RAST_VT_TRIM_SHIFT_RESERVE ps more in shift mode, which is timed after the
# stage only, on the paths that the move shortens: those that the registers
# capture where the branch moves later, those that they launch where it moves
# earlier.
set trim_offset $::env(RAST_VT_TRIM_OFFSET)
set trim_reserve $::env(RAST_VT_TRIM_SHIFT_RESERVE)
set trimmed {}
proc register_clock {inst} {
  set clocks [get_property [sta::find_pin "[$inst getName]/CLK"] clocks]
  return [expr {[llength $clocks] == 1 ? [get_name $clocks] : ""}]
}
proc clock_means {} {
  set late {}
  set early {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set clock [register_clock $inst]
    if {$clock ne ""} {
      dict lappend late $clock [get_property $pin arrival_max_rise]
      dict lappend early $clock [get_property $pin arrival_min_rise]
    }
  }
  set means {}
  dict for {clock values} $late {
    dict set means $clock [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [expr {[tcl::mathop::+ {*}[dict get $early $clock]] / [llength [dict get $early $clock]]}]]
  }
  return $means
}
proc gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return $cell
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}
proc gate_offsets {gate registers means} {
  lassign [dict get $means [register_clock [lindex $registers 0]]] mean_late mean_early
  set late {}
  set early {}
  foreach inst $registers {
    set pin [sta::find_pin "[$inst getName]/CLK"]
    lappend late [expr {[get_property $pin arrival_max_rise] - $mean_late}]
    lappend early [expr {[get_property $pin arrival_min_rise] - $mean_early}]
  }
  return [list [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
}
proc branch_cells {gate} {
  set buffers {}
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend buffers $inst
        lappend nets [$output getNet]
      } else {
        lappend registers $inst
      }
    }
  }
  return [list $buffers $registers]
}
set gates {}
foreach inst [port_registers 0] {
  if {[register_clock $inst] ne "" && [set gate [gate_of $inst]] ne ""} {
    dict lappend gates $gate $inst
  }
}
set means [clock_means]
dict for {gate registers} $gates {
  lassign [gate_offsets $gate $registers $means] late_min late_max early_min early_max
  if {min($late_min, $early_min) < -$trim_offset} {
    set step {L R SL L}
    set side 2
  } elseif {max($late_max, $early_max) > $trim_offset} {
    set step {L SL R L}
    set side 3
  } else {
    continue
  }
  lassign [branch_cells $gate] buffers branch_registers
  set reserve [expr {$hold_margin + $trim_reserve}]
  set short 0
  foreach inst $branch_registers {
    if {![dict exists $shift [$inst getName]] || [lindex [dict get $shift [$inst getName]] $side] < $reserve} {
      incr short
    }
  }
  if {$short} {
    puts "vt trim: [$gate getName] left alone, $short of its registers under $reserve ps of shift hold on the paths\
      that [expr {$side == 2 ? "they capture" : "they launch"}]"
    continue
  }
  set moved 0
  foreach inst $buffers {
    set name [[$inst getMaster] getName]
    foreach {from to} $step {
      if {[regexp "_ASAP7_75t_${from}\$" $name] && [$db findMaster [twin $name $from $to]] ne "NULL"} {
        set original([$inst getName]) $name
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster [$db findMaster [twin $name $from $to]]
        $inst setDoNotTouch $held
        dict set trimmed [$inst getName] $inst
        incr moved
        break
      }
    }
  }
  set after [gate_offsets $gate $registers $means]
  puts [format "vt trim: %s, %d port registers at %+.1f to %+.1f ps (SS) and %+.1f to %+.1f ps (FF) from the mean,\
    %d of %d buffers moved, then %+.1f to %+.1f and %+.1f to %+.1f ps" [$gate getName] [llength $registers] \
    $late_min $late_max $early_min $early_max $moved [llength $buffers] {*}$after]
}

# SETUP RESCUE
# Before any cell is offered a higher threshold, the cells on paths that miss
# setup at SS by less than RAST_VT_RESCUE_TARGET ps take a lower one (RVT to
# LVT, LVT to SLVT). A threshold swap keeps the footprint and the wires, so
# the last setup misses of a routed level are closed without routing again.
# Clock buffers and clock gates keep their masters; registers on the failing
# paths may move, unlike in the recovery below. A cell moves only
# where every shift path through it keeps the hold margin and
# RAST_VT_RESCUE_SHIFT_RESERVE ps more, since the shift mode is timed after
# the stage only. A cell whose pins then miss the hold margin at FF in this
# mode, or the slew bound at its loads, returns to its master and is not
# offered again. Rescued cells are not offered to the recovery, and the final check
# below leaves them alone.
set rescue_target $::env(RAST_VT_RESCUE_TARGET)
set rescue_reserve $::env(RAST_VT_RESCUE_SHIFT_RESERVE)
set rescued {}
set barred {}
proc lower_twin {master_name} {
  foreach {from to} {R L L SL} {
    if {[regexp "_ASAP7_75t_${from}\$" $master_name]} {
      regsub "_ASAP7_75t_${from}\$" $master_name "_ASAP7_75t_${to}" name
      return $name
    }
  }
  return ""
}
# A register on a failing path may take a lower threshold as well: its
# clock-to-output delay falls by about as much as a gate's, and its clock pin
# capacitance changes by about 3%, a fraction of a picosecond at its leaf for
# the few registers that the rescue takes. Clock buffers and clock gates,
# whose outputs drive clock nets, keep their masters.
proc drives_clock {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# A rescued cell keeps its new master while its pins keep the margin on the
# other side of the rescue (slack_min or slack_max) and its loads the slew bound.
proc rescue_keeps {inst slack margin} {
  global slew_bound sinks
  foreach pin [cell_pins $inst] {
    if {[get_property $pin $slack] < $margin} {
      return 0
    }
  }
  foreach pin $sinks([$inst getName]) {
    if {[get_property $pin slew_max] > $slew_bound} {
      return 0
    }
  }
  return 1
}
for {set pass 1} {$pass <= 6} {incr pass} {
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $rescue_target -sort_by_slack]
  set worst [expr {[llength $ends] ? [format %.2f [sta::time_sta_ui [[lindex $ends 0] slack]]] : "none"}]
  set swapped {}
  foreach path_end $ends {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set name [$inst getName]
      if {[dict exists $swapped $name] || [dict exists $barred $name]} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst isDoNotTouch] || [drives_clock $inst]} {
        continue
      }
      set target [lower_twin [$master getName]]
      if {$target eq "" || [$db findMaster $target] eq "NULL"} {
        continue
      }
      if {![dict exists $shift $name] || [lindex [dict get $shift $name] 1] < $hold_margin + $rescue_reserve} {
        continue
      }
      if {![info exists original($name)]} {
        set original($name) [$master getName]
      }
      $inst swapMaster [$db findMaster $target]
      dict set swapped $name $inst
    }
  }
  set returned 0
  dict for {name inst} $swapped {
    if {![rescue_keeps $inst slack_min $hold_margin]} {
      regsub {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] {} base
      set back [expr {[string match *_SL [[$inst getMaster] getName]] ? "${base}_ASAP7_75t_L" : "${base}_ASAP7_75t_R"}]
      $inst swapMaster [$db findMaster $back]
      dict set barred $name 1
      incr returned
    } else {
      dict set rescued $name $inst
    }
  }
  puts "vt rescue: pass $pass, [llength $ends] endpoints under $rescue_target ps (worst $worst ps),\
    [dict size $swapped] cells to a lower threshold, $returned returned"
  if {[dict size $swapped] == $returned} {
    break
  }
}
set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack]
puts "vt rescue: [dict size $rescued] cells rescued, worst setup at SS [format %.2f [sta::time_sta_ui [[lindex $ends 0] slack]]] ps"

# HOLD RESCUE
# Cells on paths under RAST_VT_HOLD_RESCUE_TARGET ps of hold at FF take the
# next higher threshold, the launching register included: in r22's top the
# last hold misses, into the command stage's gated data registers, needed
# 4 ps and lay behind RVT logic, and the launching register's RVT twin gave
# them. Clock buffers, clock gates and the capturing register keep their
# masters. A cell returns to its master, and is not offered again, where its
# pins then miss the setup margin at SS or the slew bound at its loads, or
# where its shift setup before the stage was under the shift reserve.
set hold_target $::env(RAST_VT_HOLD_RESCUE_TARGET)
set hold_rescued {}

# Sign-off times each corner in a session of its own, so its input budgets at
# FF count from the register nearest the mean arrival at FF alone, while this
# session's SDC took the register nearest the mean at every corner at once
# (at_mean_arrival). A path from an input port is judged here as sign-off
# judges it: its hold slack at FF moves by sign-off's register's early arrival
# at FF less that of this session's. On a copy of r24's top the two differed
# by 1.0 ps, and the path from row_ready into the row join missed hold by
# 0.23 ps at sign-off.
proc input_hold_offsets {} {
  set offsets {}
  foreach key [array names ::clock_arrival::chosen] {
    if {![regexp {^([^,]+),} $key -> clock]} {
      error "vt hold rescue: unparsed reference $key"
    }
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict exists $means fast]} {
      error "vt hold rescue: no mean arrival of $clock at the fast corner (corners [dict keys $means])"
    }
    set mean [dict get $means fast]
    set ranked {}
    dict for {pin corners} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {[dict exists $rising $name fast]} {
        lappend ranked [list [expr {abs([dict get $rising $name fast] - $mean)}] [sta::get_full_name $pin] $pin]
      }
    }
    if {![llength $ranked]} {
      error "vt hold rescue: no register of $clock at the fast corner"
    }
    set signoff_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
    set times {}
    foreach pin [list $::clock_arrival::chosen($key) $signoff_pin] {
      set early [::clock_arrival::edges [lindex [$pin vertices] 0] rise min]
      if {![dict exists $early [list $name fast rise]]} {
        error "vt hold rescue: no early arrival at [sta::get_full_name $pin] at the fast corner"
      }
      lappend times [dict get $early [list $name fast rise]]
    }
    set offset [sta::time_sta_ui [expr {[lindex $times 1] - [lindex $times 0]}]]
    dict set offsets $name $offset
    puts [format "vt hold rescue: inputs on %s count from %s here and from %s at sign-off's FF, %+.2f ps" \
      $name [sta::get_full_name $::clock_arrival::chosen($key)] [sta::get_full_name $signoff_pin] $offset]
  }
  if {![dict size $offsets]} {
    error "vt hold rescue: the SDC named no reference register"
  }
  return $offsets
}
# The hold slack at FF as sign-off reads it, in ps
proc signoff_hold_slack {path_end offsets} {
  set slack [sta::time_sta_ui [$path_end slack]]
  set start [lindex [[$path_end path] pins] 0]
  if {[$start is_top_level_port]} {
    set clock [get_name [$path_end target_clk]]
    if {![dict exists $offsets $clock]} {
      error "vt hold rescue: no reference offset for $clock at [get_full_name $start]"
    }
    set slack [expr {$slack + [dict get $offsets $clock]}]
  }
  return $slack
}
proc higher_twin {master_name} {
  foreach {from to} {SL L L R} {
    if {[regexp "_ASAP7_75t_${from}\$" $master_name]} {
      return [twin $master_name $from $to]
    }
  }
  return ""
}
set input_offsets [input_hold_offsets]
set search_max [expr {$hold_target - min(0.0, [tcl::mathfunc::min {*}[dict values $input_offsets]])}]
for {set pass 1} {$pass <= 4} {incr pass} {
  set ends {}
  set worst ""
  foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $search_max -sort_by_slack] {
    set slack [signoff_hold_slack $path_end $input_offsets]
    if {$slack < $hold_target} {
      lappend ends $path_end
      set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
    }
  }
  if {![llength $ends]} {
    break
  }
  set worst [format %.2f $worst]
  set swapped {}
  foreach path_end $ends {
    set capture [[$path_end pin] instance]
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port] || [$pin instance] eq $capture} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set name [$inst getName]
      if {[dict exists $swapped $name] || [dict exists $barred $name] || [dict exists $rescued $name]} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst isDoNotTouch] || [drives_clock $inst]} {
        continue
      }
      set target [higher_twin [$master getName]]
      if {$target eq "" || [$db findMaster $target] eq "NULL"} {
        continue
      }
      if {![dict exists $shift $name] || [lindex [dict get $shift $name] 0] < $shift_reserve} {
        continue
      }
      if {![info exists original($name)]} {
        set original($name) [$master getName]
      }
      $inst swapMaster [$db findMaster $target]
      dict set swapped $name $inst
    }
  }
  set returned 0
  dict for {name inst} $swapped {
    if {![rescue_keeps $inst slack_max $setup_margin]} {
      set back [lower_twin [[$inst getMaster] getName]]
      $inst swapMaster [$db findMaster $back]
      dict set barred $name 1
      incr returned
    } else {
      dict set hold_rescued $name $inst
    }
  }
  puts "vt hold rescue: pass $pass, [llength $ends] endpoints under $hold_target ps at FF (worst $worst ps),\
    [dict size $swapped] cells to a higher threshold, $returned returned"
  if {[dict size $swapped] == $returned} {
    break
  }
}
set worst ""
foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $search_max -sort_by_slack] {
  set slack [signoff_hold_slack $path_end $input_offsets]
  set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
}
if {$worst eq ""} {
  set ends [find_timing_paths -path_delay min -scenes fast -group_path_count 1 -sort_by_slack]
  set worst [sta::time_sta_ui [[lindex $ends 0] slack]]
}
puts "vt hold rescue: [dict size $hold_rescued] cells, worst hold at FF [format %.2f $worst] ps, inputs counted\
  from sign-off's register"

# SHIFT HOLD RESCUE
# This session times the functional mode, in which the scan inputs are not
# checked. A register whose shift-mode hold at FF on the paths that it
# launches was under the hold rescue target before the stage
# (vt_before_shift_slack.txt) takes the next higher threshold, which slows
# its clock to output, and returns to its master where its pins then miss the
# setup margin at SS or the slew bound at its loads. On r25's top the last
# shift miss, -0.95 ps at FF from u_feeder_4.new_row_q[8] into
# u_feeder_4.feed_data[118]/SI, ran through two RVT hold buffers, which have
# no higher threshold, behind the LVT register.
set shift_short 0
set shift_swapped 0
set shift_returned 0
dict for {name values} $shift {
  if {[lindex $values 3] >= $hold_target} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "vt shift hold rescue: no instance $name"
  }
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  incr shift_short
  if {[dict exists $hold_rescued $name] || [dict exists $barred $name] || [dict exists $rescued $name]
      || [$inst isDoNotTouch]} {
    continue
  }
  set target [higher_twin [$master getName]]
  if {$target eq "" || [$db findMaster $target] eq "NULL"} {
    continue
  }
  if {![info exists original($name)]} {
    set original($name) [$master getName]
  }
  $inst swapMaster [$db findMaster $target]
  if {![rescue_keeps $inst slack_max $setup_margin]} {
    $inst swapMaster $master
    dict set barred $name 1
    incr shift_returned
  } else {
    dict set hold_rescued $name $inst
    incr shift_swapped
  }
}
puts "vt shift hold rescue: $shift_short registers launch shift paths under $hold_target ps at FF,\
  $shift_swapped to a higher threshold, $shift_returned returned"
set candidates [lmap inst $candidates {if {[dict exists $rescued [$inst getName]] || [dict exists $hold_rescued [$inst getName]]} continue; set inst}]
puts "vt recovery: [llength $candidates] candidates after the rescue"

# SWAPS
# Each step takes the cells of one threshold in order of the leakage that
# they save, a chunk at a time. A chunk's cells that meet the margins are
# swapped, the design is timed again, and the cells that then miss them are
# swapped back until none does. A second sweep offers the cells swapped back
# once more.
foreach {from to} {SL L L R} {
  set offered {}
  foreach inst $candidates {
    set name [[$inst getMaster] getName]
    if {![regexp "_ASAP7_75t_${from}\$" $name]} {
      continue
    }
    set target [twin $name $from $to]
    if {![dict exists $leakage $name] || ![dict exists $leakage $target] || [$db findMaster $target] eq "NULL"} {
      continue
    }
    set saving($inst) [expr {[dict get $leakage $name] - [dict get $leakage $target]}]
    lappend offered [list $inst $saving($inst)]
  }
  set offered [lmap entry [lsort -real -decreasing -index 1 $offered] {lindex $entry 0}]

  foreach sweep {1 2} {
    set accepted 0
    set returned 0
    set waiting {}
    for {set first 0} {$first < [llength $offered]} {incr first $chunk_size} {
      set chunk {}
      foreach inst [lrange $offered $first [expr {$first + $chunk_size - 1}]] {
        if {[regexp "_ASAP7_75t_${from}\$" [[$inst getMaster] getName]] && [meets_margins $inst]} {
          lappend chunk $inst
        } else {
          lappend waiting $inst
        }
      }
      foreach inst $chunk {
        set name [[$inst getMaster] getName]
        $inst swapMaster [$db findMaster [twin $name $from $to]]
      }
      while {[llength $chunk] > 0} {
        set missing {}
        foreach inst $chunk {
          if {![meets_margins $inst]} {
            lappend missing $inst
          }
        }
        if {[llength $missing] == 0} {
          break
        }
        # Half of the cells that miss, those that save least, are swapped
        # back at a time, so that a path shared by several swaps keeps those
        # that save most.
        if {[llength $missing] > 16} {
          set missing [lmap entry [lsort -real -index 1 [lmap inst $missing {list $inst $saving($inst)}]] {lindex $entry 0}]
          set missing [lrange $missing 0 [expr {[llength $missing] / 2 - 1}]]
        }
        array unset back
        foreach inst $missing {
          $inst swapMaster [$db findMaster [twin [[$inst getMaster] getName] $to $from]]
          lappend waiting $inst
          set back($inst) 1
        }
        incr returned [llength $missing]
        set chunk [lmap inst $chunk {if {[info exists back($inst)]} continue; set inst}]
      }
      incr accepted [llength $chunk]
      puts "vt recovery: $from to $to, sweep $sweep, [expr {min($first + $chunk_size, [llength $offered])}] of [llength $offered] offered, $accepted swapped, $returned swapped back"
    }
    set offered $waiting
  }
}

# FINAL CHECK
# Swapping back changes other cells' paths too, so every swapped cell is
# checked once more, and one that misses the margins returns to its own master.
set changed {}
foreach inst $candidates {
  if {[[$inst getMaster] getName] ne $original([$inst getName])} {
    lappend changed $inst
  }
}
for {set round 1} {$round <= 5} {incr round} {
  set missing [lmap inst $changed {if {[meets_margins $inst]} continue; set inst}]
  puts "vt recovery: final check $round, [llength $missing] of [llength $changed] swapped cells miss the margins"
  if {[llength $missing] == 0} {
    break
  }
  foreach inst $missing {
    $inst swapMaster [$db findMaster $original([$inst getName])]
  }
  set changed [lmap inst $changed {if {$inst in $missing} continue; set inst}]
}
if {[llength $missing] > 0} {
  error "vt recovery: [llength $missing] swapped cells still miss the margins"
}

# SWAP LIST
# The trimmed clock buffers, the rescued cells and the recovered ones
foreach group [list $trimmed $rescued $hold_rescued] {
  dict for {name inst} $group {
    if {[[$inst getMaster] getName] ne $original($name)} {
      lappend changed $inst
    }
  }
}
set stream [open $::env(RESULTS_DIR)/6_1_vt_swaps.txt.part w]
puts $stream "# instance, master in the routed database, master after Vt recovery"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $changed] {
  puts $stream "[$inst getName] $original([$inst getName]) [[$inst getMaster] getName]"
}
close $stream
file rename -force $::env(RESULTS_DIR)/6_1_vt_swaps.txt.part $::env(RESULTS_DIR)/6_1_vt_swaps.txt
puts "vt recovery: [llength $changed] cells swapped"
