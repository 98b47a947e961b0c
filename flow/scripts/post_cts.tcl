# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival once the tree is built, so the
# constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(RAST_SDC_FILE)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
