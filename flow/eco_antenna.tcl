# ==============================================================================
# eco_antenna.tcl  Antenna rounds after the ECO's detailed routing
# ==============================================================================
# Run by 'make eco' after flow/eco_route.tcl. The ECO reroutes a few thousand nets,
# and rerouted long nets can break the antenna rule again (run r13's first
# ECO route left 36 nets over it). Each round inserts diodes by the routed
# wires and routes the changed nets again; the rounds stop when no net is
# over the rule or after WEQ_ECO_ANTENNA_ROUNDS. Writes 6_1_fill.odb and
# 6_1_fill.sdc of the eco variant.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
set_thread_count $::env(NUM_CORES)

remove_fillers
set round 0
while {[check_antennas] && $round < $::env(WEQ_ECO_ANTENNA_ROUNDS)} {
    incr round
    puts "ECO antenna round $round"
    repair_antennas -ratio_margin 20
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_antenna_route_drc.rpt \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]} {
    puts "ECO antenna: nets still over the rule after $round rounds, see eco_antennas.log"
} else {
    puts "ECO antenna: no net over the rule after $round rounds"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
