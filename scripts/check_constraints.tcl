# ==============================================================================
# check_constraints.tcl  Constraints match the design and constrain it
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

# Every object query of the constraints must find something, unless it says
# -quiet. The queries are wrapped to count those that find nothing.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::checked_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::checked_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}

set ::env(FLOW_SCAN_FREE) 0
source $::env(WEQ_SDC)

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::checked_$command ::$command
}

set failures 0
foreach query $unmatched {
    puts "FAIL  $::env(SIGNOFF_MODE): matches nothing: $query"
    incr failures
}

# Unconstrained endpoints, unclocked registers, loops and clock conflicts
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
    puts $setup_report
    puts "FAIL  $::env(SIGNOFF_MODE): check_setup reports the items above"
    incr failures
}

puts "check_constraints $::env(SIGNOFF_MODE): $failures failed"
if {$failures} {
    exit 1
}
