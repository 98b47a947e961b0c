source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [expr {[info exists ::env(RAST_CHECK_ODB)] ? $::env(RAST_CHECK_ODB) : "$::env(RESULTS_DIR)/3_3_place_gp.odb"}]
set block [ord::get_db_block]

# CONSTRAINTS
# A name that matches nothing shows as an STA warning in this log, and every
# other finding as a line starting with "CI FAIL". ci_place.sh counts
# both.
read_sdc $::env(RAST_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
check_setup -verbose

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ne "FIRM" && [$macro getPlacementStatus] ne "LOCKED"} {
    puts "CI FAIL: macro $name is not fixed ([$macro getPlacementStatus])"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "CI FAIL: macro $name lies beyond the die"
  }
  lassign [$macro getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts "CI FAIL: macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other getId] > [$macro getId]
        && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "CI FAIL: macros $name and [$other getName] overlap"
    }
  }
}
puts "macros: [llength $macros] checked"

# SUPPLIES
# Every supply pin of every instance is on a supply net, and each supply net
# has block pins and a grid whose shapes all connect. Cells are not on their
# rails before legalization, so the grid is checked without them.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_pins < 10} {
        puts "CI FAIL: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
      incr open_pins
    }
  }
}
puts "supplies: $open_pins supply pins unconnected"

foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    puts "CI FAIL: supply $name has no block pin"
  } elseif {[catch {check_power_grid -net $name -floorplanning} message]} {
    puts "CI FAIL: the grid of $name does not connect: $message"
  }
}
