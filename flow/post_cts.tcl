# ==============================================================================
# post_cts.tcl  Constraints against the built tree, then timing repair
# ==============================================================================

# Port budgets count from the tree's mean arrival, which exists only now: the
# constraints are read again with the tree marked as built.
set ::clock_tree_built 1
source $::env(WEQ_SDC)

estimate_parasitics -placement

# Delay chains ahead of the early branches, counted on this tree; the
# constraints are read again for the mean arrival that the chains move
source $::env(WEQ_FLOW_DIR)/branch_delays.tcl
source $::env(WEQ_SDC)
estimate_parasitics -placement

# Setup repair is left out while the trellis loop is open: on run r07 it
# took the worst slack from -3.867 to -2.679 ns in its first 540 iterations
# and then held there for over 300 more, past its iteration limit. Hold is
# repaired in full.
if {$::env(WEQ_SETUP_REPAIR)} {
    repair_timing_helper -setup
}
repair_timing_helper -hold
detailed_placement
check_placement -verbose
