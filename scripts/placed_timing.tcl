# ==============================================================================
# placed_timing.tcl  Setup and hold of a placed database, both corners
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Functional mode with ideal clocks, as before the tree
set SIGNOFF_MODE func
set ::env(FLOW_SCAN_FREE) 0
source $::env(WEQ_SDC)

estimate_parasitics -placement

foreach corner {slow fast} {
    puts "corner $corner"
    report_worst_slack -max -corner $corner -digits 3
    report_tns -corner $corner -digits 3
    report_worst_slack -min -corner $corner -digits 3
}

# Worst paths by endpoint group, to read where the misses are
report_checks -path_delay max -corner slow -group_path_count 12 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 -format end
report_checks -path_delay max -corner slow -group_path_count 3 -digits 3
