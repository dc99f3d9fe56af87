# ==============================================================================
# post_cts.tcl  Constraints against the built tree, then timing repair
# ==============================================================================

# Port budgets count from the tree's mean arrival, which exists only now: the
# constraints are read again with the tree marked as built.
set ::clock_tree_built 1
source $::env(WEQ_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
