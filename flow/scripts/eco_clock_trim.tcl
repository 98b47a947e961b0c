# CLOCK FEEDS TRIMMED ON THE ROUTED TOP
# Sourced by eco.tcl in the functional session of the first round, with the
# routed database timed on its extraction, where RAST_ECO_CLOCK_TRIM is 1.
#
# The top's tree stage (top_post_cts.tcl) sets the delay buffers of each
# tile's feed and of each port register group's feed against the registers'
# mean arrival, on placement estimates. Routing moves the tree and the feeds
# by different amounts, since the tree is mostly wire and the feeds mostly
# inverters and delay buffers. Here each feed's delay buffers are set again
# by the same rules on the routed timing: a group where its late offset at SS
# and its early offset at FF from the registers' means are equal and
# opposite, a tile where its pin is the registers' late mean less the tile
# view's insertion. The detailed route that follows routes the changed nets
# with all others.

set trim_block [ord::get_db_block]
set trim_db [ord::get_db]
set trim_dbu [$trim_block getDbUnitsPerMicron]
set trim_pad_master [$trim_db findMaster BUFx4f_ASAP7_75t_L]

proc trim_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Late (SS) and early (FF) arrivals of every register clocked by clk; clock
# gates and macros are not registers here.
proc trim_register_means {} {
  set late {}
  set early {}
  foreach pin [get_pins -hierarchical */CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne "clk"} {
      continue
    }
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  if {![llength $late]} {
    error "eco clock trim: no registers on clk"
  }
  return [list [trim_mean $late] [trim_mean $early]]
}

# The chain of delay buffers ahead of a feed's first inverter, from the root
# net outwards, and the root net
proc trim_pads {first} {
  set pads {}
  set net [[$first findITerm A] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkpad_* [[$driver getInst] getName]]} {
      break
    }
    set pads [linsert $pads 0 [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $pads $net]
}

# The register clock pins at the end of a feed's inverter chain
proc trim_sinks {first} {
  set inst $first
  while {1} {
    set next ""
    set sinks {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst} {
        continue
      }
      if {[string match clkbuf_* [$load getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set next $load
      } else {
        lappend sinks $iterm
      }
    }
    if {$next eq ""} {
      return $sinks
    }
    set inst $next
  }
}

# Sets a feed's chain to count delay buffers, by cutting its tail or adding
# to it beside the last one (or the root), and returns the new chain.
proc trim_set_pads {name first pads root_net count} {
  global trim_block trim_pad_master
  set input [$first findITerm A]
  set have [llength $pads]
  if {$count == $have} {
    return $pads
  }
  # The tree stage holds its buffers as dont-touch, which odb enforces on
  # connections too.
  set held [$first isDoNotTouch]
  $first setDoNotTouch 0
  $input disconnect
  if {$count < $have} {
    foreach inst [lrange $pads $count end] {
      $inst setDoNotTouch 0
    }
    foreach inst [lrange $pads $count end] {
      set net [[$inst findITerm Y] getNet]
      $net setDoNotTouch 0
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
    set pads [lrange $pads 0 [expr {$count - 1}]]
    set net [expr {$count ? [[[lindex $pads end] findITerm Y] getNet] : $root_net}]
  } else {
    set net [expr {$have ? [[[lindex $pads end] findITerm Y] getNet] : $root_net}]
    set anchor [expr {$have ? [lindex $pads end] : [[$net getFirstOutput] getInst]}]
    lassign [$anchor getLocation] x y
    for {set index $have} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $trim_block $trim_pad_master "clkpad_eco_${index}_$name"]
      $inst setSourceType TIMING
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      [$inst findITerm A] connect $net
      set net [odb::dbNet_create $trim_block "clkpadnet_eco_${index}_$name"]
      $net setSigType CLOCK
      [$inst findITerm Y] connect $net
      lappend pads $inst
    }
  }
  $input connect $net
  $first setDoNotTouch $held
  return $pads
}

# One delay buffer's delay at SS (late) and at FF (early), from a chain's
# first buffer. A chain without one takes 23.5 and 11.4 ps, the middle of the
# others' delays on r22's globally routed top with placement parasitics.
proc trim_pad_delay {pads} {
  if {![llength $pads]} {
    return [list 23.5 11.4]
  }
  set name [[lindex $pads 0] getName]
  set late [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
  set early [expr {[get_property [get_pins $name/Y] arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise]}]
  return [list $late $early]
}

# FEEDS
# Port register groups start with clkbuf_port_0_<group>, tiles' feeds with
# clkbuf_feed_0_<tile>.
set trim_feeds {}
foreach inst [$trim_block getInsts] {
  if {[regexp {^clkbuf_port_0_(.+)$} [$inst getName] -> group]} {
    dict set trim_feeds $group [dict create kind group first $inst]
  } elseif {[regexp {^clkbuf_feed_0_(.+)$} [$inst getName] -> tile]} {
    dict set trim_feeds $tile [dict create kind tile first $inst]
  }
}
if {![dict size $trim_feeds]} {
  error "eco clock trim: no feeds found"
}

set view [open $::env(RAST_TILE_VIEWS)/rast_tile_slow.lib]
set text [read $view]
close $view
if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> tile_min] ||
    ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> tile_max]} {
  error "eco clock trim: no clock tree paths in the tile's slow view"
}
set tile_insertion [expr {($tile_min + $tile_max) / 2.0}]

proc trim_offsets {feeds tile_insertion} {
  lassign [trim_register_means] late_mean early_mean
  set result {}
  dict for {name feed} $feeds {
    set first [dict get $feed first]
    if {[dict get $feed kind] eq "group"} {
      set pins [lmap iterm [trim_sinks $first] {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
      set late [expr {[trim_mean [lmap pin $pins {get_property $pin arrival_max_rise}]] - $late_mean}]
      set early [expr {[trim_mean [lmap pin $pins {get_property $pin arrival_min_rise}]] - $early_mean}]
    } else {
      set pin [get_pins $name/clk]
      set late [expr {[get_property $pin arrival_max_rise] + $tile_insertion - $late_mean}]
      set early 0.0
    }
    dict set result $name [list $late $early]
  }
  return [list $late_mean $early_mean $result]
}

lassign [trim_offsets $trim_feeds $tile_insertion] late_mean early_mean before
puts [format "eco clock trim: registers' mean at %.1f ps (SS, late) and %.1f ps (FF, early), tile insertion %.1f ps" \
  $late_mean $early_mean $tile_insertion]
set changed 0
dict for {name feed} $trim_feeds {
  lassign [trim_pads [dict get $feed first]] pads root_net
  lassign [trim_pad_delay $pads] pad_late pad_early
  lassign [dict get $before $name] late early
  set have [llength $pads]
  if {[dict get $feed kind] eq "group"} {
    set move [expr {int(round(($late + $early) / ($pad_late + $pad_early)))}]
  } else {
    set move [expr {int(round($late / $pad_late))}]
  }
  set count [expr {max(0, $have - $move)}]
  puts [format "eco clock trim: %s %s, %+.1f ps late at SS and %+.1f early at FF, %d delay buffers of %.1f / %.1f ps, %d after" \
    [dict get $feed kind] $name $late $early $have $pad_late $pad_early $count]
  if {$count != $have} {
    trim_set_pads $name [dict get $feed first] $pads $root_net $count
    incr changed
  }
}
if {$changed} {
  # The new nets have no parasitics yet: the delay buffers stand on one spot,
  # so their wires are short, and these figures are estimates until the
  # route that follows.
  lassign [trim_offsets $trim_feeds $tile_insertion] late_mean early_mean after
  dict for {name offsets} $after {
    puts [format "eco clock trim: %s now %+.1f ps late at SS and %+.1f early at FF" $name {*}$offsets]
  }
}
puts "eco clock trim: $changed feeds changed"
