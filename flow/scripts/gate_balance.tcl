# GATED BRANCHES BALANCED
# The tree builder balances the branches behind clock gates only coarsely: the
# registers behind one gate lie within a few ps of each other, while the
# gates' means spread over 60 ps in the tile. Delay buffers go ahead of each
# early gate, until its registers' mean comes within half a step of a common
# target near the latest gates.
set ::balance_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set balance_quantile 0.9
set balance_step 20.0
estimate_parasitics -placement

# The clock gate ahead of a register, through buffers and inverters, or "".
proc register_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc gate_means {gates} {
  estimate_parasitics -placement
  set means {}
  dict for {gate pins} $gates {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    dict set means $gate [expr {$sum / [llength $pins]}]
  }
  return $means
}

proc set_gate_delay {gate count} {
  global balance_master balance_chains balance_names
  set block [ord::get_db_block]
  set inst [$block findInst $gate]
  set clock_pin [$inst findITerm CLK]
  if {![dict exists $balance_names $gate]} {
    dict set balance_names $gate [dict size $balance_names]
    dict set balance_chains $gate [list [$clock_pin getNet]]
  }
  set key [dict get $balance_names $gate]

  # an earlier chain is taken out first
  set chain [dict get $balance_chains $gate]
  $clock_pin disconnect
  foreach net [lrange $chain 1 end] {
    set buffer [[$net getFirstOutput] getInst]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }

  lassign [$inst getLocation] x y
  set net [lindex $chain 0]
  set chain [list $net]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $balance_master "gatedelay_${key}_$index"]
    $buffer setSourceType TIMING
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "gatedelaynet_${key}_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend chain $net
  }
  $clock_pin connect $net
  dict set balance_chains $gate $chain
}

set ::balance_chains {}
set ::balance_names {}
set gates {}
foreach pin [get_pins -hierarchical */CLK] {
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  if {![$master isSequential] || [$master isBlock] || [$master findMTerm GCLK] ne "NULL"
      || [$iterm getNet] eq "NULL"} {
    continue
  }
  set gate [register_gate $iterm]
  if {$gate ne ""} {
    dict lappend gates $gate $pin
  }
}

set means [gate_means $gates]
set ordered [lsort -real [dict values $means]]
set target [lindex $ordered [expr {int($balance_quantile * ([llength $ordered] - 1))}]]
puts [format "gate balance: %d gates, means %.1f to %.1f ps, target %.1f" \
  [dict size $gates] [lindex $ordered 0] [lindex $ordered end] $target]

set counts {}
set steps {}
dict for {gate mean} $means {
  dict set counts $gate 0
  dict set steps $gate $balance_step
}
set start $means
for {set round 0} {$round < 3} {incr round} {
  set changed 0
  dict for {gate mean} $means {
    set count [dict get $counts $gate]
    set wanted [expr {max(0, $count + int(round(($target - $mean) / [dict get $steps $gate])))}]
    if {$wanted != $count} {
      set_gate_delay $gate $wanted
      dict set counts $gate $wanted
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
  set means [gate_means $gates]
  dict for {gate mean} $means {
    set count [dict get $counts $gate]
    if {$count > 0} {
      dict set steps $gate [expr {max(($mean - [dict get $start $gate]) / $count, 5.0)}]
    }
  }
}
set ordered [lsort -real [dict values $means]]
puts [format "gate balance: %d delay buffers, means now %.1f to %.1f ps" \
  [tcl::mathop::+ {*}[dict values $counts]] [lindex $ordered 0] [lindex $ordered end]]
