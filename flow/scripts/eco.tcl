source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set round $::env(RAST_ECO_ROUND)
set mode $::env(RAST_ECO_MODE)
set input $::env(RESULTS_DIR)/$::env(RAST_ECO_INPUT)
set output $::env(RESULTS_DIR)/$::env(RAST_ECO_OUTPUT)

# DESIGN AND PARASITICS
# Both corners read the one extraction of the platform's rules, each under
# its own name, as the final report and sign-off do. The first session on a
# database writes its SPEF and the other mode's session reads it.
read_db $input.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
if {![file exists $input.spef]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $input.spef.part
  file rename -force $input.spef.part $input.spef
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $input.spef
}

# CONSTRAINTS
# The mode's own constraints as sign-off reads them, with the tree built
set ::env(SIGNOFF_MODE) 1
set ::clock_tree_built 1
source $::env(RAST_ECO_SDC)
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
# Sign-off limits the slew at every pin to 0.32 ns at each corner, which the
# flow's constraints state only outside sign-off's mode.
set_max_transition 320 [current_design]

# FIGURES
# Setup at SS and hold at FF are the repaired checks, the other two are
# printed for reference. Margins and the repair threshold are in ps.
set setup_margin $::env(RAST_ECO_SETUP_MARGIN)
set hold_margin $::env(RAST_ECO_HOLD_MARGIN)
set threshold $::env(RAST_ECO_THRESHOLD)

proc report_figures {label} {
  global mode round
  set misses 0
  foreach {corner name side check} {slow SS max setup fast FF min hold slow SS min hold fast FF max setup} {
    set worst_slack inf
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] {
      set worst_slack [expr {min($worst_slack, [sta::time_sta_ui [$path slack]])}]
    }
    set failing [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0]
    set total 0
    foreach path $failing {
      set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
    }
    puts [format "eco: round %d %s, %s %s %s: WNS %.2f ps, TNS %.3f ns, %d endpoints under 0" \
      $round $label $mode $name $check $worst_slack [expr {$total / 1000.0}] [llength $failing]]
    if {$name eq "SS" && $check eq "setup" || $name eq "FF" && $check eq "hold"} {
      set below [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $::threshold]
      incr misses [llength $below]
    }
  }
  set slews [sta::max_slew_violation_count]
  puts [format "eco: round %d %s, %s: %d pins over the slew limit" $round $label $mode $slews]
  incr misses $slews
  return $misses
}

set misses [report_figures before]
# The top's clock feeds are trimmed in the functional session of the first
# round (eco_clock_trim.tcl), which therefore goes on to route.
set trim [expr {[info exists ::env(RAST_ECO_CLOCK_TRIM)] && $::env(RAST_ECO_CLOCK_TRIM)
  && $mode eq "func" && $round == 1 && $::env(RAST_ECO_REPAIR)}]
if {$misses == 0 && !$trim || !$::env(RAST_ECO_REPAIR)} {
  puts "eco: round $round $mode, $misses endpoints below $threshold ps, no repair"
  exit
}

# REPAIR
# Each instance's master and place, and each net's pins, are kept, so that the
# cells and nets that the repair touches can be found afterwards. A cell's
# threshold variants share its footprint and pins, so a threshold swap alone
# moves no cell and no wire.
set block [ord::get_db_block]
proc instance_place {inst} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} footprint
  return [list $footprint {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

remove_fillers
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
  set place_before([$inst getName]) [instance_place $inst]
}
foreach net [$block getNets] {
  set pins_before([$net getName]) [net_pins $net]
}

if {$trim} {
  source [file join [file dirname [info script]] eco_clock_trim.tcl]
  report_figures "after the clock trim"
}

# repair_timing times a changed net of a routed design on a global route that
# it rebuilds from the net's wires, and stops where these miss a pin's grid
# cell (RSZ-0074). The changed nets are estimated from placement instead, and
# every other net keeps its extracted parasitics.
rename design_is_routed design_is_routed_check
proc design_is_routed {args} {
  return 0
}
est::set_parasitics_src placement
repair_design -slew_margin $::env(RAST_ECO_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
rename design_is_routed {}
rename design_is_routed_check design_is_routed

# LEGALIZATION
# Cells whose footprint the repair left alone are locked, so that only new and
# resized cells move.
set changed {}
set placed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists place_before($name)] || $place_before($name) ne [instance_place $inst]} {
    lappend placed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED CELLS
set stream [open $::env(REPORTS_DIR)/5_4_eco_${round}_${mode}_cells.txt w]
puts $stream "# instance, master before the round (- if added), master after it"
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![info exists master_before($name)]} {
    incr added
    puts $stream "$name - $master"
    lappend changed $inst
  } elseif {$master_before($name) ne $master} {
    puts $stream "$name $master_before($name) $master"
    lappend changed $inst
  }
}
close $stream
puts "eco: round $round $mode, [llength $changed] cells added or resized ($added added),\
  [llength $placed] placed again"
report_figures "after repair, before routing"

# WIRES
# Every signal net loses its wires and the whole level is routed again, as
# the route stage routes it. A detailed route that keeps the untouched wires
# of a database read back from disk did not converge on the tile (r18's copy:
# about 770 metal spacing and end-of-line markers on M1 and M2 stayed through
# its first three passes, and the same markers are found by the router's
# check on the routed database, away from any change), and it stopped with
# DRT-1231 on a pin that no change was near. The nets that the repair touched
# are counted for the record.
set touched {}
foreach inst $placed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    dict set touched $name 1
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: round $round $mode, [dict size $touched] nets touched by the repair,\
  $rerouted nets routed again"

# GLOBAL ROUTING
# The route stage's layer adjustments and arguments
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
set access_args {}
foreach {name flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    lappend access_args $flag $::env($name)
  }
}
global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
  -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_${round}_${mode}_congestion.rpt

# DETAILED ROUTING
# The error that reaches this script carries only the message's number, so a
# stop is reported with the router's own line from its log.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_${round}_${mode}_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 {*}$access_args]
foreach {name flag} {OR_SEED -or_seed OR_K -or_k} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    lappend route_args $flag $::env($name)
  }
}
set route_log $::env(LOG_DIR)/eco_${round}_${mode}_route.log
if {[catch {tee -file $route_log [list detailed_route {*}$route_args]} message]} {
  set stream [open $route_log]
  set lines [lsearch -all -inline [split [read $stream] "\n"] {*ERROR*}]
  close $stream
  error "eco: round $round $mode, detailed route stopped: $message [join $lines {; }]"
}
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_${round}_${mode}_antennas.log
if {![design_is_routed]} {
  error "eco: round $round $mode, unrouted nets remain"
}

# FILL AND OUTPUT
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $output.odb.part
file rename -force $output.odb.part $output.odb
