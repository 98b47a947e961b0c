# USEFUL SKEW AT THE CLOCK GATES
# Buffers ahead of a clock gate's CLK pin move its registers and its ENA check
# later together. A gate whose registers capture failing paths from other
# groups takes the delay that best balances its incoming and outgoing setup
# slack, unless that puts more endpoints under the hold margin than it helps.
# Ungated registers, ports and scan shift pins (SI, SE) are left alone.

# ORFS sources hooks inside a procedure, and the procedures below share these.
global skew_master skew_window skew_hold_margin skew_step skew_limit skew_group_of
global skew_end_group skew_setup skew_hold skew_delays skew_chains
set skew_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set skew_window 80.0
set skew_hold_margin $::env(HOLD_SLACK_MARGIN)
set skew_step 20.0
set skew_limit 60.0

proc skew_gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return fixed
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return fixed
    }
    set net [$input getNet]
  }
  return fixed
}

proc skew_groups {} {
  global skew_group_of
  array unset skew_group_of
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      set skew_group_of([$inst getName]) [$inst getName]
    }
  }
  set groups {}
  foreach pin [get_pins -hierarchical */CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$master findMTerm GCLK] ne "NULL"
        || [$iterm getNet] eq "NULL"} {
      continue
    }
    set group [skew_gate_of $iterm]
    set skew_group_of([$inst getName]) $group
    dict lappend groups $group $pin
  }
  return $groups
}

proc skew_pin_group {pin} {
  global skew_group_of
  if {[$pin is_top_level_port]} {
    return fixed
  }
  set name [[sta::sta_to_db_inst [$pin instance]] getName]
  if {[info exists skew_group_of($name)]} {
    return $skew_group_of($name)
  }
  return fixed
}

# Worst slack into each endpoint from each other group, endpoint -> group -> slack
proc skew_paths {groups delay count} {
  global skew_window skew_end_group
  set ends {}
  dict for {group pins} $groups {
    if {$group eq "fixed"} {
      lappend pins {*}[all_inputs -no_clocks]
    }
    foreach path [find_timing_paths -from $pins -path_delay $delay -group_path_count $count \
                    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $skew_window] {
      set endpoint [get_property $path endpoint]
      set name [get_full_name $endpoint]
      if {[lindex [split $name /] end] in {SI SE}} {
        continue
      }
      set to [skew_pin_group $endpoint]
      if {$to eq $group} {
        continue
      }
      dict set skew_end_group $name $to
      set slack [get_property $path slack]
      if {![dict exists $ends $name $group] || $slack < [dict get $ends $name $group]} {
        dict set ends $name $group $slack
      }
    }
  }
  return $ends
}

proc skew_delay_of {group} {
  global skew_delays
  if {[dict exists $skew_delays $group]} {
    return [dict get $skew_delays $group]
  }
  return 0.0
}

# Setup slack into an endpoint with the planned launch delays, capture undelayed
proc skew_setup_in {name} {
  global skew_setup
  set worst inf
  dict for {from slack} [dict get $skew_setup $name] {
    set worst [expr {min($worst, $slack - [skew_delay_of $from])}]
  }
  return $worst
}

proc skew_hold_in {name} {
  global skew_hold skew_window
  if {![dict exists $skew_hold $name]} {
    return $skew_window
  }
  set worst inf
  dict for {from slack} [dict get $skew_hold $name] {
    set worst [expr {min($worst, $slack + [skew_delay_of $from])}]
  }
  return $worst
}

# Worst incoming and outgoing setup slack of a group delayed by delay, and the
# functional endpoints that the delay brings under the hold margin. An
# endpoint gains only as much of the delay as its hold slack above the margin
# allows, since hold repair takes the rest back at that endpoint.
proc skew_trial {group delay} {
  global skew_setup skew_end_group skew_window skew_hold_margin
  set incoming $skew_window
  set outgoing $skew_window
  set hold_ends 0
  set helped 0
  dict for {name sources} $skew_setup {
    set to [dict get $skew_end_group $name]
    if {$to eq $group} {
      set room [expr {[skew_hold_in $name] - $skew_hold_margin}]
      set gain [expr {max(0.0, min($delay, $room))}]
      set slack [skew_setup_in $name]
      set incoming [expr {min($incoming, $slack + $gain)}]
      if {$slack < 0 && $gain > 0} {
        incr helped
      }
    } elseif {[dict exists $sources $group]} {
      set slack [expr {[dict get $sources $group] + [skew_delay_of $to] - $delay}]
      set outgoing [expr {min($outgoing, $slack)}]
    }
  }
  dict for {name sources} $::skew_hold {
    if {[dict get $skew_end_group $name] eq $group} {
      set hold [skew_hold_in $name]
      if {$hold >= $skew_hold_margin && $hold - $delay < $skew_hold_margin} {
        incr hold_ends
      }
    }
  }
  return [list $incoming $outgoing $hold_ends $helped]
}

proc skew_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc skew_set_chain {gate count} {
  global skew_master skew_chains
  set block [ord::get_db_block]
  set inst [$block findInst $gate]
  set clock_pin [$inst findITerm CLK]
  if {![dict exists $skew_chains $gate]} {
    dict set skew_chains $gate [list [$clock_pin getNet]]
  }
  set chain [dict get $skew_chains $gate]

  # an earlier chain is taken out first
  $clock_pin disconnect
  foreach net [lrange $chain 1 end] {
    odb::dbInst_destroy [[$net getFirstOutput] getInst]
    odb::dbNet_destroy $net
  }

  lassign [$inst getLocation] x y
  set net [lindex $chain 0]
  set chain [list $net]
  set base [string map {/ _ . _ \\ "" \[ _ \] _} $gate]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $skew_master "skewbuf_${base}_$index"]
    $buffer setSourceType TIMING
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "skewnet_${base}_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend chain $net
  }
  $clock_pin connect $net
  dict set skew_chains $gate $chain
}

# PATHS BETWEEN GROUPS
set skew_end_group {}
set skew_group_pins [skew_groups]
set skew_setup [skew_paths $skew_group_pins max 500]
set skew_hold [skew_paths $skew_group_pins min 2000]
puts [format "gate skew: %d groups, %d setup and %d hold endpoints within %.0f ps" \
  [dict size $skew_group_pins] [dict size $skew_setup] [dict size $skew_hold] $skew_window]

# PLANNED DELAYS
# Gates are visited in turn until none changes, so that one gate's delay can
# free room on another.
set skew_delays {}
set skew_gates {}
dict for {name to} $skew_end_group {
  if {$to ne "fixed" && [dict exists $skew_setup $name] && [skew_setup_in $name] < 0} {
    dict set skew_gates $to 1
  }
}
for {set round 0} {$round < 10} {incr round} {
  set changed 0
  foreach group [lsort [dict keys $skew_gates]] {
    set saved [skew_delay_of $group]
    dict set skew_delays $group 0.0
    set best 0.0
    set best_score -inf
    for {set delay 0.0} {$delay <= $skew_limit} {set delay [expr {$delay + $skew_step}]} {
      lassign [skew_trial $group $delay] incoming outgoing hold_ends helped
      set score [expr {min($incoming, $outgoing, 0.0)}]
      if {$score > $best_score + 1.0 && $hold_ends <= $helped} {
        set best $delay
        set best_score $score
      }
    }
    dict set skew_delays $group $best
    if {$best != $saved} {
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
}

foreach group [lsort [dict keys $skew_gates]] {
  set delay [skew_delay_of $group]
  lassign [skew_trial $group 0.0] incoming outgoing
  lassign [skew_trial $group $delay] incoming_after outgoing_after hold_ends helped
  puts [format "gate skew: %s setup in %.1f out %.1f, delay %.0f ps: in %.1f out %.1f, %d failing endpoints helped, %d under the hold margin" \
    $group $incoming $outgoing $delay $incoming_after $outgoing_after $helped $hold_ends]
  if {$delay == 0} {
    dict unset skew_delays $group
  }
}

# DELAY BUFFERS
# The buffers per gate follow the measured shift of its registers' mean,
# since one buffer's delay depends on the gate's load and place.
set skew_chains {}
set skew_counts {}
set skew_start {}
dict for {gate delay} $skew_delays {
  set pins [dict get $skew_group_pins $gate]
  dict set skew_start $gate [skew_mean $pins]
  dict set skew_counts $gate [expr {max(1, int(round($delay / 15.0)))}]
  skew_set_chain $gate [dict get $skew_counts $gate]
}
for {set round 0} {$round < 3 && [dict size $skew_delays] > 0} {incr round} {
  estimate_parasitics -placement
  set changed 0
  dict for {gate delay} $skew_delays {
    set count [dict get $skew_counts $gate]
    set shift [expr {[skew_mean [dict get $skew_group_pins $gate]] - [dict get $skew_start $gate]}]
    set per_buffer [expr {max($shift / $count, 5.0)}]
    set wanted [expr {max(1, int(round($delay / $per_buffer)))}]
    if {$wanted != $count} {
      skew_set_chain $gate $wanted
      dict set skew_counts $gate $wanted
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
}
estimate_parasitics -placement

dict for {gate delay} $skew_delays {
  set shift [expr {[skew_mean [dict get $skew_group_pins $gate]] - [dict get $skew_start $gate]}]
  puts [format "gate skew: %s planned %.0f ps, %d buffers, registers %.1f ps later" \
    $gate $delay [dict get $skew_counts $gate] $shift]
}
puts [format "gate skew: %d gates delayed, %d buffers" [dict size $skew_delays] \
  [tcl::mathop::+ 0 {*}[dict values $skew_counts]]]
