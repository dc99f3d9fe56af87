# ==============================================================================
# round_route.tcl  Detailed routing of a timing ECO round
# ==============================================================================
# Run by 'make eco-128' and 'make eco-133' after eco/round.tcl, on its
# 5_4_round_grt.odb. Writes 5_4_round.odb and 5_4_round.sdc of the round's
# variant, whose antennas flow/eco_antenna.tcl then repairs in rounds after
# detailed routing, as the 128 MHz ECO does.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_round_grt.odb 5_4_round_start.sdc
source $::env(FASTROUTE_TCL)

# Constraints at the round's period (CORE_PERIOD) with the built tree
set ::clock_tree_built 1
source $::env(WEQ_SDC)
set_propagated_clock [all_clocks]

# Every net of a cell that the round added, resized or moved loses its
# wires. After the antenna repair that follows the incremental global
# route, most of them had wires again, which the detailed router took for
# routing (run r14: about 70,000 violations in its first iteration, and pins
# without access points on nets nearby).
set block [ord::get_db_block]
set start [dict create]
set file [open $::env(WEQ_ECO_START_CELLS)]
foreach line [split [string trim [read $file]] \n] {
    # split, not list parsing, keeps the escapes in the names
    set fields [split $line " "]
    dict set start [lindex $fields 0] [lrange $fields 1 end]
}
close $file
set cleared [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $start $name] && [dict get $start $name] eq $now} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set cleared [$net getName] 1
    }
}
puts "ECO route: $changed cells new, resized or moved; [dict size $cleared] nets lose their wires"

# Pins that the router finds without an access point (DRT-1231) on nets
# that the round did not touch: their old wires go, and the router connects
# them again. The list starts empty and 'make eco-128' or 'make eco-133'
# adds each such pin from the stage's log before it runs the stage again.
set file [open $::env(WEQ_ECO_OPEN_PINS)]
set names [split [string trim [read $file]] \n]
close $file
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
        error "ECO route: no instance for $name"
    }
    set net [[$inst findITerm [string range $name [expr {$cut + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "ECO route: [$net getName] of $name loses its wires"
}

set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/round_$::env(WEQ_ROUND_TAG)_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/round_$::env(WEQ_ROUND_TAG)_antennas.log

# The router reports no violation for a net that it did not route (run r22)
source $::env(WEQ_FLOW_DIR)/routed_nets.tcl
set unrouted [weq_unrouted_nets $block wire]
if {[llength $unrouted]} {
    error "ECO route: nets with pins to join and no wire: [join $unrouted { }]"
}

orfs_write_db $::env(RESULTS_DIR)/5_4_round.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_round.sdc
