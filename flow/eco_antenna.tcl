# ==============================================================================
# eco_antenna.tcl  Antenna rounds after the ECO's detailed routing
# ==============================================================================
# Run by 'make eco' after flow/eco_route.tcl. The ECO reroutes a few thousand nets,
# and rerouted long nets can break the antenna rule again (run r13's first
# ECO route left 36 nets over it). Each round inserts diodes by the routed
# wires and routes the changed nets again; the rounds stop when no net is
# over the rule or after WEQ_ECO_ANTENNA_ROUNDS. Writes 6_1_fill.odb and
# 6_1_fill.sdc of its variant. It reads 5_4_eco.odb with 5_route.sdc, or the
# database and constraints named by WEQ_ECO_ANTENNA_IN and WEQ_ECO_ANTENNA_SDC
# ('make eco-133' gives the 133.3 MHz round's 5_4_round.odb and 5_4_round.sdc).

source $::env(SCRIPTS_DIR)/load.tcl
set antenna_in  5_4_eco.odb
set antenna_sdc 5_route.sdc
if {[info exists ::env(WEQ_ECO_ANTENNA_IN)]} {
    set antenna_in  $::env(WEQ_ECO_ANTENNA_IN)
    set antenna_sdc $::env(WEQ_ECO_ANTENNA_SDC)
}
load_design $antenna_in $antenna_sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
set_thread_count $::env(NUM_CORES)

remove_fillers

# repair_antennas names its diodes ANTENNA_<n> upward from the first unused
# n and does not look again, so a gap where an ECO removed a diode makes it
# take a name in use and stop (a crash in the functional ECO's first antenna
# round of run r33). The diodes are renamed first, in order, to close the gaps.
set diodes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> index]} {
        lappend diodes [list $index $inst]
    }
}
set next 1
set renamed 0
foreach pair [lsort -integer -index 0 $diodes] {
    lassign $pair index inst
    if {$index != $next} {
        $inst rename ANTENNA_$next
        incr renamed
    }
    incr next
}
puts "ECO antenna: [llength $diodes] diodes, $renamed renamed to close gaps in their numbers"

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

source $::env(WEQ_FLOW_DIR)/routed_nets.tcl
set unrouted [weq_unrouted_nets [ord::get_db_block] wire]
if {[llength $unrouted]} {
    error "ECO antenna: nets with pins to join and no wire: [join $unrouted { }]"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/$antenna_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
