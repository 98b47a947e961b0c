# HAND-OFF VIEWS
# One session for each corner's timing view, and one for each mode's
# constraints, on the final database with its extracted parasitics.
source $::env(SCRIPTS_DIR)/util.tcl
set design $::env(DESIGN_NAME)
set views $::env(RAST_VIEWS_DIR)
set corner $::env(RAST_VIEW_CORNER)
foreach path $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $path
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1

# TIMING VIEW
# No port gets a driving cell, because write_timing_model adds its delay to
# every arc of the port, and the level that reads the view times its own
# driver as well: r24's top view, with the SDC's buffer at each input, read
# `row_ready` 6.2 ps later than the netlist under the same driver. The SDC's
# set_driving_cell is passed over while the view's session reads it, and the
# data inputs take RAST_VIEW_INPUT_SLEW (ps) instead; with 16 ps the top's
# view of r24 read its five sampled ports within 1.3 ps of the netlist. The
# source latency is left to the chip.
if {$::env(RAST_VIEW_STEP) eq "timing"} {
  set ::env(RAST_TIMING_VIEW) 1
  rename set_driving_cell rast_sdc_driving_cell
  proc set_driving_cell {args} {}
  source $::env(RAST_VIEW_SDC)
  rename set_driving_cell {}
  rename rast_sdc_driving_cell set_driving_cell
  if {[info exists ::env(RAST_VIEW_INPUT_SLEW)]} {
    set_input_transition $::env(RAST_VIEW_INPUT_SLEW) [all_inputs -no_clocks]
  }
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
  exit
}

# CONSTRAINTS
# As sign-off reads them, with the port budgets' reference pins resolved
set mode $::env(RAST_VIEW_MODE)
set ::env(SIGNOFF_MODE) 1
source $::env(RAST_VIEW_SDC)
write_sdc -no_timestamp $views/${design}_$mode.sdc
if {$mode ne "func"} {
  exit
}

# NETLISTS
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $views/${design}_supply.v

# ABSTRACT
# The tile's abstract covers each layer that it uses, as the top's flow reads
# it. The top's keeps its own shapes, so that the reserved M7 bands stay
# free: their routing obstructions served only the top's own routing and are
# taken out first.
if {$design eq "rast_tile"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
} else {
  set block [ord::get_db_block]
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $views/$design.lef
}
