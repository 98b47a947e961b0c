source [file join [file dirname [info script]] scan_cells.tcl]

# TARGETS
set target_utilization 58.0
set utilization_tolerance 1.5
set max_aspect_error 0.05
set max_chain_length 1000
set pin_layers {M4 M5 M6}
set tile_top_layer M6
set top_top_layer M7
set top_supply_layer M9
set reserved_share [expr {1.0 / 3}]
set reserved_share_tolerance 0.01
set max_band_width 8.0
set max_via_distance 5.0
set max_rail_distance 5.4
set max_channel 12.0

set failures 0
proc check {ok message} {
  global failures
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# DATABASE
# The flow's make exports its settings to this script (target run).
# RAST_CHECK_ODB names another database than the placed one.
set design $::env(DESIGN_NAME)
set odb_file [expr {[info exists ::env(RAST_CHECK_ODB)] ? $::env(RAST_CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
if {![file exists $odb_file]} {
  puts "FAIL: no database $odb_file"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check: $design in $odb_file"

proc layer_index {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# The port behind a net, through buffers, inverters and clock gates.
proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set input NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach candidate [[$iterm getInst] getITerms] {
          if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
            set input $candidate
          }
        }
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The nets from a scan enable pin back to its register, through buffers and
# inverters (the register has only an inverted output), and the register.
proc enable_path {net} {
  set nets {}
  while {$net ne "NULL" && [llength $nets] < 32} {
    lappend nets [$net getName]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[$inst findITerm D] ne "NULL"} {
      return [list $nets $inst]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list $nets NULL]
}

# The enable net named in RAST_SCAN_CHAINS behind a scan enable pin, or "".
proc enable_net_of {pin enables} {
  lassign [enable_path [$pin getNet]] nets register
  foreach name $nets {
    if {$name in $enables} {
      return $name
    }
  }
  return ""
}

# ROUTING LAYERS
set top_layer [expr {$design eq "rast_tile" ? $tile_top_layer : $top_top_layer}]
check [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] \
  "routing layers: the flow routes signals up to $::env(MAX_ROUTING_LAYER), target $top_layer"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [layer_index $top_layer]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check [expr {[llength $high_pins] == 0}] "routing layers: no signal pin above $top_layer [lrange $high_pins 0 4]"

set supply_layer [expr {$design eq "rast_tile" ? $tile_top_layer : $top_supply_layer}]
foreach name {VDD VSS} {
  set layers {}
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  check [expr {$layers eq $supply_layer}] "supply pins: $name on {$layers}, target $supply_layer"
}

# SCAN CHAINS
set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] [source_port [[$inst findITerm CLK] getNet]]
  }
}
check [expr {[dict size $scan_flops] > 0}] "scan: [dict size $scan_flops] scan flops"

set on_chain {}
set enable_nets {}
foreach {port enable first last} $::env(RAST_SCAN_CHAINS) {
  # REGISTERED SCAN ENABLE
  set enable_net [$block findNet $enable]
  set enable_ok 0
  if {$enable_net ne "NULL"} {
    lassign [enable_path $enable_net] nets register
    if {$register ne "NULL"} {
      set enable_ok [expr {[source_port [[$register findITerm D] getNet]] eq "scan_en" &&
                           [source_port [[$register findITerm CLK] getNet]] eq $port &&
                           ![regexp {^SDF} [[$register getMaster] getName]]}]
    }
  }
  check $enable_ok "scan: $enable comes from a plain register of scan_en on $port"
  lappend enable_nets $enable
  set wrong_enable {}
  dict for {name flop_port} $scan_flops {
    if {$flop_port eq $port &&
        [enable_net_of [[$block findInst $name] findITerm SE] [list $enable]] ne $enable} {
      lappend wrong_enable $name
    }
  }
  check [expr {[llength $wrong_enable] == 0}] \
    "scan: every scan flop on $port takes its SE from $enable [lrange $wrong_enable 0 2]"

  for {set index $first} {$index <= $last} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set net [$bterm getNet]
    set length 0
    set domains {}
    set end ""
    set previous ""
    set split_synchronizers {}
    while {$end eq ""} {
      set shift_loads {}
      foreach load [loads_through_buffers $net] {
        lassign $load kind object
        if {$kind eq "port" && $object eq "scan_out\[$index\]"} {
          set end "port"
        } elseif {$kind eq "pin" && [[$object getMTerm] getName] eq "SI"} {
          lappend shift_loads $object
        }
      }
      if {$end ne ""} {
        break
      }
      if {[llength $shift_loads] != 1} {
        set end "broken after $length flops"
        break
      }
      set flop [[lindex $shift_loads 0] getInst]
      if {[dict exists $on_chain [$flop getName]]} {
        set end "loop at [$flop getName]"
        break
      }
      dict set on_chain [$flop getName] $index
      dict set domains [dict get $scan_flops [$flop getName]] 1
      # A synchronizer's first stage drives its second stage and nothing else,
      # through its reset gate
      if {[regexp {\.stage1\$} $previous]} {
        set driven {}
        foreach load [loads_through_buffers [[[$block findInst $previous] findITerm QN] getNet] {^[A-Z]}] {
          lassign $load kind object
          lappend driven [expr {$kind eq "pin" ? [[$object getInst] getName] : $object}]
        }
        if {[lsort -unique $driven] ne [list [$flop getName]]} {
          lappend split_synchronizers $previous
        }
      }
      set previous [$flop getName]
      incr length
      set net [[$flop findITerm QN] getNet]
    }
    check [expr {$end eq "port"}] "scan: chain $index from scan_in to scan_out ($end)"
    check [expr {$length <= $max_chain_length}] "scan: chain $index has $length flops, at most $max_chain_length"
    check [expr {[dict keys $domains] eq $port}] "scan: chain $index is clocked by [dict keys $domains], target $port"
    if {[regexp {\.stage1\$} $previous]} {
      lappend split_synchronizers $previous
    }
    check [expr {[llength $split_synchronizers] == 0}] \
      "scan: chain $index passes each synchronizer's first stage only to its second [lrange $split_synchronizers 0 2]"
  }
}
check [expr {[dict size $on_chain] == [dict size $scan_flops]}] \
  "scan: [dict size $on_chain] of [dict size $scan_flops] scan flops on chains"

set gates 0
set free_gates {}
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    incr gates
    if {[enable_net_of [$inst findITerm SE] $enable_nets] eq ""} {
      lappend free_gates [$inst getName]
    }
  }
}
check [expr {[llength $free_gates] == 0}] \
  "scan: $gates clock gates with a registered scan enable on their test enable [lrange $free_gates 0 4]"

# TILE
if {$design eq "rast_tile"} {
  # Starting utilization, from the floorplan with scan flops in
  set start_file $::env(RESULTS_DIR)/2_1_floorplan.odb
  if {![file exists $start_file]} {
    check 0 "utilization: no floorplan database $start_file"
  } else {
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $start_file
    set start_block [[$start_db getChip] getBlock]
    set cell_area 0.0
    foreach inst [$start_block getInsts] {
      set master [$inst getMaster]
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
    set start_core [$start_block getCoreArea]
    set utilization [expr {100.0 * $cell_area / ([$start_core dx] * double([$start_core dy]))}]
    check [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
      [format "utilization: %.1f%% at the start, target %.0f%%" $utilization $target_utilization]
    lassign $::env(DIE_AREA) dx0 dy0 dx1 dy1
    set start_die [$start_block getDieArea]
    check [expr {[$start_die xMax] == round($dx1 * [$start_block getDbUnitsPerMicron])
                 && [$start_die yMax] == round($dy1 * [$start_block getDbUnitsPerMicron])}] \
      [format "outline: die %.3f x %.3f um, frozen at %s x %s" [expr {[$start_die xMax] / double([$start_block getDbUnitsPerMicron])}] \
        [expr {[$start_die yMax] / double([$start_block getDbUnitsPerMicron])}] $dx1 $dy1]
    odb::dbDatabase_destroy $start_db
  }

  set aspect [expr {double([$core dx]) / [$core dy]}]
  check [expr {abs($aspect - 1.0) <= $max_aspect_error}] \
    [format "outline: core %.2f x %.2f um, about square" [microns [$core dx]] [microns [$core dy]]]

  # Every signal pin on the east edge, which faces the spine
  set misplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {[$box xMax] != [$die xMax] || $layer ni $pin_layers} {
      lappend misplaced [$bterm getName]
    }
  }
  check [expr {[llength $misplaced] == 0}] \
    "pins: every signal pin on the east edge on $pin_layers [lrange $misplaced 0 4]"

  # Keep-outs: no cell beyond the core, no macro
  set outside {}
  set macros 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr macros
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend outside [$inst getName]
    }
  }
  check [expr {[llength $outside] == 0 && $macros == 0}] \
    "keep-outs: $macros macros, [llength $outside] cells beyond the core [lrange $outside 0 4]"
}

# TOP
if {$design eq "rast_top"} {
  set halo $::env(MACRO_ROWS_HALO_X)
  set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]

  # Macros by kind and index
  set tiles {}
  set srams {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {u_tile_([0-9]+)} $name -> index] && [[$inst getMaster] isBlock]} {
      dict set tiles $index $inst
    } elseif {[regexp {u_sram_([0-9]+)} $name -> index] && [[$inst getMaster] isBlock]} {
      dict set srams $index $inst
    }
  }
  check [expr {[dict size $tiles] == 8 && [dict size $srams] == 8}] \
    "macros: [dict size $tiles] tiles and [dict size $srams] SRAMs"

  # Orientation: west R0, east MY, so that pins face across the feeder strip
  foreach index [lsort -integer [dict keys $tiles]] {
    set tile [dict get $tiles $index]
    set sram [dict get $srams $index]
    set side [expr {$index < 4 ? "west" : "east"}]
    set orient [expr {$side eq "west" ? "R0" : "MY"}]
    set tile_box [$tile getBBox]
    set sram_box [$sram getBBox]
    set on_side [expr {($side eq "west") == ([$tile_box xMax] < $die_centre)}]
    check [expr {[$tile getOrient] eq $orient && [$sram getOrient] eq $orient && $on_side}] \
      "orientation: tile $index and its SRAM are $side, [$tile getOrient] and [$sram getOrient], target $orient"
    if {$side eq "west"} {
      set strip [expr {[$sram_box xMin] - [$tile_box xMax]}]
    } else {
      set strip [expr {[$tile_box xMin] - [$sram_box xMax]}]
    }
    set overlap [expr {min([$tile_box yMax], [$sram_box yMax]) - max([$tile_box yMin], [$sram_box yMin])}]
    check [expr {$strip > 0 && [microns $strip] <= $::env(RAST_FEEDER_STRIP) + 0.1 && $overlap > 0}] \
      [format "orientation: tile %d faces its SRAM across %.2f um" $index [microns $strip]]
  }

  # Plain channels between stacked tiles
  foreach column {{0 1 2 3} {4 5 6 7}} {
    foreach upper [lrange $column 0 end-1] lower [lrange $column 1 end] {
      set channel [microns [expr {[[[dict get $tiles $upper] getBBox] yMin] - [[[dict get $tiles $lower] getBBox] yMax]}]]
      check [expr {$channel > 0 && $channel <= $max_channel}] \
        [format "channels: %.2f um between tiles %d and %d, at most %.0f" $channel $upper $lower $max_channel]
    }
  }

  # Keep-outs: rows only in the spine, clear of the tiles' pin edges and of
  # the SRAMs' halos
  set crowded {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach {instances keepout} [list [dict values $tiles] $::env(RAST_TILE_KEEPOUT) [dict values $srams] $halo] {
      set keep [expr {round($keepout * $dbu) - 1}]
      foreach inst $instances {
        set box [$inst getBBox]
        if {[$row_box xMax] > [$box xMin] - $keep && [$row_box xMin] < [$box xMax] + $keep
            && [$row_box yMax] > [$box yMin] - $keep && [$row_box yMin] < [$box yMax] + $keep} {
          lappend crowded [$row getName]
        }
      }
    }
  }
  check [expr {[llength $crowded] == 0}] \
    "keep-outs: no row within $::env(RAST_TILE_KEEPOUT) um of a tile or $halo um of an SRAM [lrange $crowded 0 4]"

  # Pins: ingress north and rows south, all over the spine
  set spine_west [lindex [lsort -integer [lmap index {0 1 2 3} {[[dict get $tiles $index] getBBox] xMax}]] end]
  set spine_east [lindex [lsort -integer [lmap index {4 5 6 7} {[[dict get $tiles $index] getBBox] xMin}]] 0]
  set misplaced {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    set north [expr {[$box yMax] == [$die yMax]}]
    set south [expr {[$box yMin] == [$die yMin]}]
    set over_spine [expr {[$box xMin] >= $spine_west && [$box xMax] <= $spine_east}]
    if {!$over_spine || ([string match s_axis_* $name] && !$north) || ([string match row_* $name] && !$south)} {
      lappend misplaced $name
    }
  }
  check [expr {[llength $misplaced] == 0}] \
    "pins: s_axis_* north and row_* south, every pin over the spine [lrange $misplaced 0 4]"

  # Reserved M7: a third of the tracks, in bands over the tile columns
  set m7 [$tech findLayer M7]
  lassign [[$block findTrackGrid $m7] getGridPatternX 0] track_origin track_count track_step
  set reserved 0
  set widest 0
  set stray {}
  set columns [list [list [[[dict get $tiles 0] getBBox] xMin] $spine_west] [list $spine_east [[[dict get $tiles 4] getBBox] xMax]]]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} {
      continue
    }
    incr reserved [expr {([$box xMax] - [$box xMin]) / $track_step}]
    set widest [expr {max($widest, [$box xMax] - [$box xMin])}]
    set inside 0
    foreach column $columns {
      lassign $column west east
      if {[$box xMin] >= $west && [$box xMax] <= $east} {
        set inside 1
      }
    }
    if {!$inside || [$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
      lappend stray [microns [$box xMin]]
    }
  }
  set share [expr {double($reserved) / (([$die xMax] - [$die xMin]) / $track_step)}]
  check [expr {abs($share - $reserved_share) <= $reserved_share_tolerance}] \
    [format "reserved M7: %d tracks, %.3f of the outline, target 1/3" $reserved $share]
  check [expr {[microns $widest] <= $max_band_width}] \
    [format "reserved M7: widest band %.2f um, at most %.1f" [microns $widest] $max_band_width]
  check [expr {[llength $stray] == 0}] \
    "reserved M7: every band spans the outline over a tile column [lrange $stray 0 4]"

  # M7 vias over each tile's M6 grid, at most half a strap period apart
  foreach index [lsort -integer [dict keys $tiles]] {
    foreach name {VDD VSS} {
      set tile_box [[[dict get $tiles $index] findITerm $name] getBBox]
      set positions {}
      foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia]} {
            continue
          }
          set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
          if {[[$via getBottomLayer] getName] ne "M6"} {
            continue
          }
          set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
          set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
          if {$x > [$tile_box xMin] && $x < [$tile_box xMax] && $y > [$tile_box yMin] && $y < [$tile_box yMax]} {
            lappend positions $x
          }
        }
      }
      set positions [lsort -integer -unique $positions]
      if {[llength $positions] == 0} {
        check 0 "M7 vias: none over tile $index on $name"
        continue
      }
      set farthest [expr {max([lindex $positions 0] - [$tile_box xMin], [$tile_box xMax] - [lindex $positions end])}]
      foreach west [lrange $positions 0 end-1] east [lrange $positions 1 end] {
        set farthest [expr {max($farthest, ($east - $west) / 2)}]
      }
      check [expr {[microns $farthest] <= $max_via_distance}] \
        [format "M7 vias: every point of tile %d is within %.2f um of a %s via, at most %.1f" \
          $index [microns $farthest] $name $max_via_distance]
    }
  }

  # Rail vias: every point of the spine's M2 rails within a strap pitch of a
  # via up to M3
  foreach name {VDD VSS} {
    set rails {}
    set vias {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
          if {[[$via getBottomLayer] getName] eq "M2"} {
            dict lappend vias [expr {([$wire yMin] + [$wire yMax]) / 2}] [expr {([$wire xMin] + [$wire xMax]) / 2}]
          }
        } elseif {[[$wire getTechLayer] getName] eq "M2"} {
          lappend rails [list [$wire xMin] [$wire xMax] [expr {([$wire yMin] + [$wire yMax]) / 2}]]
        }
      }
    }
    set farthest 0
    set where ""
    foreach rail $rails {
      lassign $rail west east y
      set positions {}
      if {[dict exists $vias $y]} {
        foreach x [dict get $vias $y] {
          if {$x >= $west && $x <= $east} {
            lappend positions $x
          }
        }
      }
      set positions [lsort -integer $positions]
      if {[llength $positions] == 0} {
        set distance [expr {$east - $west}]
      } else {
        set distance [expr {max([lindex $positions 0] - $west, $east - [lindex $positions end])}]
        foreach left [lrange $positions 0 end-1] right [lrange $positions 1 end] {
          set distance [expr {max($distance, ($right - $left) / 2)}]
        }
      }
      if {$distance > $farthest} {
        set farthest $distance
        set where [format "(rail at y = %.3f um)" [microns $y]]
      }
    }
    check [expr {[llength $rails] > 0 && [microns $farthest] <= $max_rail_distance}] \
      [format "rail vias: every point of %d %s rails is within %.2f um of a via, at most %.1f %s" \
        [llength $rails] $name [microns $farthest] $max_rail_distance $where]
  }

  # Tile chains reach the top's ports
  set unlinked {}
  for {set index 0} {$index < 64} {incr index} {
    set loads [loads_through_buffers [[$block findBTerm "scan_in\[$index\]"] getNet]]
    set target "u_tile_[expr {$index / 8}]/scan_in\[[expr {$index % 8}]\]"
    if {[lsearch -exact [lmap load $loads {lassign $load kind object; expr {$kind eq "pin" ? "[[$object getInst] getName]/[[$object getMTerm] getName]" : $object}}] $target] < 0} {
      lappend unlinked $index
    }
  }
  check [expr {[llength $unlinked] == 0}] "scan: scan_in\[63:0\] reach the tiles' chains [lrange $unlinked 0 4]"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
