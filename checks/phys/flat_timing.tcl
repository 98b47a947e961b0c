set scope $::env(PHYS_SCOPE)
set mode $::env(PHYS_MODE)
set corner $::env(PHYS_CORNER)
set platform $::env(PLATFORM_DIR)
set tile_count 8
set path_count 5

proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

set inputs {PHYS_SDC}
if {$scope eq "reference"} {
  lappend inputs PHYS_TOP_NETLIST PHYS_TOP_SPEF PHYS_TILE_LIB
} elseif {$scope eq "flat"} {
  lappend inputs PHYS_TILE_NETLIST PHYS_TILE_SPEF PHYS_TOP_NETLIST PHYS_TOP_SPEF
} else {
  lappend inputs PHYS_TILE_NETLIST PHYS_TILE_SPEF
}
foreach name $inputs {
  if {![file readable $::env($name)]} {
    stop "no file $::env($name)"
  }
}
if {$scope eq "flat" && ![info exists ::env(RAST_REFERENCE_PINS)]} {
  stop "reference registers: RAST_REFERENCE_PINS is not set"
}

# LIBRARIES
# Slow is SS with max RC and fast is FF with min RC. The SRAM has one view.
set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach {family stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_${stamp}.lib*]
    if {[llength $files] != 1} {
      stop "no single Liberty file for $family $vt $process"
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# NETLISTS
# Each tile instance is linked to the tile's gate netlist instead of its
# timing view, so that every path through a tile is timed on its own cells.
# The reference session links the top alone, with the tile's timing view.
if {$scope eq "reference"} {
  read_liberty $::env(PHYS_TILE_LIB)
  read_verilog $::env(PHYS_TOP_NETLIST)
  link_design rast_top
  set tiles {}
  for {set index 0} {$index < $tile_count} {incr index} {
    set tile [get_cells -quiet u_tile_$index]
    if {[llength $tile] != 1 || [get_property $tile is_hierarchical] || [get_property $tile liberty_cell] in {"" NULL}} {
      stop "u_tile_$index is not the tile's timing view"
    }
    lappend tiles u_tile_$index
  }
} elseif {$scope eq "flat"} {
  read_verilog $::env(PHYS_TILE_NETLIST)
  read_verilog $::env(PHYS_TOP_NETLIST)
  link_design rast_top
  set tiles {}
  for {set index 0} {$index < $tile_count} {incr index} {
    set tile [get_cells -quiet u_tile_$index]
    if {[llength $tile] != 1 || ![get_property $tile is_hierarchical]} {
      stop "u_tile_$index is not linked to the tile's netlist"
    }
    lappend tiles u_tile_$index
  }
} else {
  read_verilog $::env(PHYS_TILE_NETLIST)
  link_design rast_tile
  set tiles {}
}

set leaf_cells [get_cells -hierarchical -filter "is_hierarchical == 0" *]
set unmapped {}
foreach cell $leaf_cells {
  # A black box reads NULL
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    lappend unmapped [get_full_name $cell]
  }
}
puts "link: $scope [llength $leaf_cells] leaf cells, [llength $unmapped] without a Liberty cell"
if {[llength $unmapped] > 0} {
  stop "cells without timing [lrange $unmapped 0 4]"
}

proc tile_of {pin} {
  global scope tiles
  if {$scope eq "tile"} {
    return rast_tile
  }
  set tile [lindex [split [get_full_name $pin] /] 0]
  return [expr {$tile in $tiles ? $tile : ""}]
}

# PARASITICS
# Each tile instance gets the tile's own extraction.
proc read_parasitics {} {
  global scope tiles
  if {$scope eq "reference"} {
    read_spef $::env(PHYS_TOP_SPEF)
  } elseif {$scope eq "flat"} {
    read_spef $::env(PHYS_TOP_SPEF)
    foreach tile $tiles {
      read_spef -path $tile $::env(PHYS_TILE_SPEF)
    }
  } else {
    read_spef $::env(PHYS_TILE_SPEF)
  }
}
read_parasitics

# CONSTRAINTS
# The SDC is read as sign-off reads it, with the tree built. Its set_load
# follows the first SPEF, which is therefore read again.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $::env(PHYS_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# REFERENCE REGISTERS
# The port budgets count from the mean clock arrival at the top's own
# registers, as the top's sign-off and its timing view count them. Flat, the
# SDC's mean takes in the tiles' flops as well (603 ps against 526 ps at SS on
# r22), so a session of the top alone first names, for each clock, the top's
# register nearest the mean of its own registers' arrivals (midway between
# early and late), and the flat session reads the SDC with those
# (RAST_REFERENCE_PINS).
if {$scope eq "reference"} {
  set sram_cells [lmap cell [get_cells -quiet -filter "ref_name == fakeram_256x128" *] {get_full_name $cell}]
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[tile_of $pin] ne "" || [get_full_name [get_cells -of_objects $pin]] in $sram_cells} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    set middle [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    dict lappend arrivals [get_name $clocks] [list $middle [get_full_name $pin]]
  }
  set references {}
  foreach clock {clk fab_clk} {
    if {![dict exists $arrivals $clock]} {
      stop "reference registers: no register of the top on $clock"
    }
    set values [dict get $arrivals $clock]
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $values {lindex $entry 0}]] / [llength $values]}]
    set nearest [lindex [lsort -real -index 0 [lmap entry $values {
      list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1]}]] 0 1]
    puts [format "reference: %s %s %s %d registers of the top, mean %.1f ps, %s" $mode $corner $clock \
      [llength $values] $mean $nearest]
    lappend references $clock [string map {[ \\[ ] \\]} $nearest]
  }
  set stream [open $::env(PHYS_REFERENCE_OUT) w]
  puts $stream $references
  close $stream
  exit 0
}

# The report also lists drivers whose net has no load (unused inputs, the
# tree's dummy loads), which carry no timing, so only loaded nets count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set missing {}
set partial {}
set unloaded 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
    dict set found $section $count
  } elseif {[regexp {^  \S+$} $line] && $section eq "partially unannotated"} {
    continue
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      stop "parasitics: unparsed driver $name"
    }
    # A top-level port's pin has no net of its own, and its net bears its name.
    if {[$pin is_top_level_port]} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    set loads 0
    if {[llength $net] > 0} {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {![get_property $load is_hierarchical]} {
          incr loads
        }
      }
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads == 0} {
      incr unloaded
    } elseif {$section eq "unannotated"} {
      lappend missing $name
    } else {
      lappend partial $name
    }
  } elseif {[string trim $line] ne ""} {
    puts $annotation
    stop "parasitics: unparsed line '$line'"
  }
}
if {![info exists found] || [dict size $found] != 2} {
  puts $annotation
  stop "parasitics: unparsed annotation report"
}
puts "parasitics: $scope $mode $corner [llength $missing] unannotated and [llength $partial]\
  partially annotated loaded nets ($unloaded drivers without load left out)"
if {[llength $missing] > 0 || [llength $partial] > 0} {
  stop "parasitics: nets without parasitics [lrange [concat $missing $partial] 0 4]"
}

# SLACK
foreach {label side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts [format "slack: %s %s %s %s WNS %.1f TNS %.1f ps" $scope $mode $corner $label $worst $total]
}
foreach side {max min} {
  report_checks -path_delay $side -group_path_count $path_count -format end
  report_checks -path_delay $side -fields {slew cap fanout} -digits 1
}

# PATHS ACROSS A TILE BOUNDARY
# A tile's ports are hierarchical pins here, and every path through one
# starts on one side of it and ends on the other.
if {$scope eq "flat"} {
  set boundary [get_pins -of_objects [get_cells $tiles]]
  foreach {label side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count $path_count \
      -sort_by_slack]
    if {[llength $ends] == 0} {
      stop "no path through a tile port"
    }
    foreach end $ends {
      puts [format "crossing: %s %s %s %.1f ps from %s to %s" $mode $corner $label \
        [get_property $end slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
    }
    sta::set_report_path_format full
    sta::report_path_end [lindex $ends 0]
  }
}

# HOLD AT THE TILE INPUTS
# The worst hold at every register that a tile input reaches: from the top's
# registers in flat timing, from the input's budget in the tile alone. The
# summary pairs the two by register, which sizes the hold margin that a tile
# input needs.
if {$scope eq "flat"} {
  set tile_inputs [get_pins -of_objects [get_cells $tiles] -filter "direction == input && name != clk"]
  set ends [find_timing_paths -path_delay min -through $tile_inputs -group_path_count 100000 \
    -endpoint_path_count 1]
} else {
  set ends [find_timing_paths -path_delay min -from [all_inputs -no_clocks] -group_path_count 100000 \
    -endpoint_path_count 1]
}
if {[llength $ends] == 0} {
  stop "no hold path from a tile input"
}
foreach end $ends {
  puts [format "input hold: %s %s %s %.1f ps at %s" $scope $mode $corner [get_property $end slack] \
    [get_full_name [get_property $end endpoint]]]
}

# HOLD BETWEEN REGISTERS OF ONE TILE
# One search for each tile, from its registers to its registers, so that
# paths from the tile's ports and from other tiles are left out and the
# figure holds the same paths flat and in the tile alone.
set clock_pins [dict create]
set data_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict lappend clock_pins [tile_of $pin] $pin
}
foreach pin [all_registers -data_pins] {
  dict lappend data_pins [tile_of $pin] $pin
}
foreach tile [expr {$scope eq "flat" ? $tiles : {rast_tile}}] {
  if {![dict exists $clock_pins $tile] || ![dict exists $data_pins $tile]} {
    stop "no registers in $tile"
  }
  set ends [find_timing_paths -path_delay min -from [dict get $clock_pins $tile] \
    -to [dict get $data_pins $tile] -group_path_count 1]
  if {[llength $ends] == 0} {
    stop "no register path inside $tile"
  }
  set end [lindex [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]] 0 1]
  puts [format "hold inside: %s %s %s %s %.1f ps at %s" $scope $mode $corner $tile \
    [get_property $end slack] [get_full_name [get_property $end endpoint]]]
}

puts "flat timing: $scope $mode $corner done"
