# DESIGN AND PARASITICS
# The routed database of one stage, with parasitics extracted once from the
# platform's rules. Swapping a cell's threshold changes no wire, so the
# extraction holds for every later swap.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(RAST_VT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set spef $::env(RESULTS_DIR)/$stage.spef
if {![file exists $spef]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
# Each corner reads the extraction under its own name: read once, it served
# the slow corner alone, and r24's Vt stage read the port registers' clock at
# FF 28 ps earlier than sign-off, which times one corner a session.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# CONSTRAINTS
# The mode's constraints as sign-off reads them, with the tree built
set ::env(SIGNOFF_MODE) 1
set ::clock_tree_built 1
source $::env(RAST_VT_SDC)
