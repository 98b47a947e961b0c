# SCAN ORDER
source [file join [file dirname [info script]] scan_reorder.tcl]

# CLOCK WIRES AFTER THE TREE
# The layer on which the built tree's wires are estimated until global
# routing (RAST_POST_CTS_CLOCK_LAYER). The global router routes the nets into
# registers and clock gates on the signal layers, so the skew between gated
# groups follows those rather than the layer that the tree was built on.
if {[info exists ::env(RAST_POST_CTS_CLOCK_LAYER)] && $::env(RAST_POST_CTS_CLOCK_LAYER) ne ""} {
  set_wire_rc -clock -layer $::env(RAST_POST_CTS_CLOCK_LAYER)
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival once the tree is built, so the
# constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(RAST_SDC_FILE)

# LEAF SPAN
# No leaf net spans more than RAST_CLOCK_LEAF_SPAN um (half perimeter): r12's
# worst column path was launched through a leaf buffer with a long net (75 ps
# from its input to the register).
if {[info exists ::env(RAST_CLOCK_LEAF_SPAN)] && $::env(RAST_CLOCK_LEAF_SPAN) > 0} {
  source [file join [file dirname [info script]] clock_leaf_split.tcl]
}
estimate_parasitics -placement

# USEFUL SKEW
# Delay buffers ahead of chosen clock gates move the gates' registers later.
# The port budgets count from the mean arrival, so they are read again.
if {[info exists ::env(RAST_GATE_SKEW)] && $::env(RAST_GATE_SKEW)} {
  source [file join [file dirname [info script]] gate_skew.tcl]
  source $::env(RAST_SDC_FILE)
  estimate_parasitics -placement
}

# REPAIR
# A first pass through routing may leave hold to sign-off (RAST_SETUP_ONLY=1),
# so that a tree that still needs work does not stop the run.
if {[info exists ::env(RAST_SETUP_ONLY)] && $::env(RAST_SETUP_ONLY)} {
  repair_timing_helper -setup
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
