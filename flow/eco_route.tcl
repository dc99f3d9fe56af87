# ==============================================================================
# eco_route.tcl  Detailed routing of the 128 MHz ECO
# ==============================================================================
# Run by 'make eco' after flow/eco.tcl, on its 5_4_eco_grt.odb, in which the
# nets of every new, resized or moved cell have lost their wires. Writes
# 5_4_eco.odb of the eco variant.
#
# Pins without an access point (DRT-1231) stopped run r14's ECO routing on
# nets that the round had not touched. The stage is then run again with
# those pins' nets stripped of their wires too (WEQ_ECO_OPEN_PINS, one pin a
# line as the router prints it), as 'make eco' does from the stage's log.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_grt.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set names {}
if {[file exists $::env(WEQ_ECO_OPEN_PINS)]} {
    set file [open $::env(WEQ_ECO_OPEN_PINS)]
    set names [split [string trim [read $file]] \n]
    close $file
}
foreach name $names {
    if {$name eq ""} {
        continue
    }
    set cut [string last / $name]
    # The database keeps brackets in instance names escaped, as the router's
    # messages print them
    set plain [string map {\\ {}} [string range $name 0 [expr {$cut - 1}]]]
    set inst [$block findInst [string map {[ \\[ ] \\]} $plain]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $plain]
    }
    if {$inst eq "NULL"} {
        error "ECO route: no instance for $name"
    }
    set net [[$inst findITerm [string range $name [expr {$cut + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "ECO route: [$net getName] of $name loses its wires"
}

set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_route_antennas.log
# The router reports no violation for a net that it did not route (run r22)
source $::env(WEQ_FLOW_DIR)/routed_nets.tcl
set unrouted [weq_unrouted_nets $block wire]
if {[llength $unrouted]} {
    error "ECO route: nets with pins to join and no wire: [join $unrouted { }]"
}

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
