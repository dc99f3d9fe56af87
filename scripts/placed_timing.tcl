# ==============================================================================
# placed_timing.tcl  Setup and hold of a placed database, both corners
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Functional mode, with ideal clocks before the tree and propagated ones
# after it (CLOCK_TREE_BUILT=1)
set SIGNOFF_MODE func
set ::env(FLOW_SCAN_FREE) 0
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
}
source $::env(WEQ_SDC)

estimate_parasitics -placement

# Worst over both corners: setup binds at the slow one, hold at the fast one
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# Worst endpoints, then the worst paths in full, to read where the misses are
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 3 -format end
report_checks -path_delay max -group_path_count 2 -digits 3 -fields {fanout}
