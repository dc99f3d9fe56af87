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

# The lockup latch's exception covers its own path alone. In the functional
# mode, taking the exception out must add exactly the latch's endpoint to
# the timed hclk to core_clk endpoints; the shift mode times the latch.
proc crossing_endpoints {} {
    set endpoints {}
    foreach path_end [find_timing_paths -from [get_clocks hclk] -to [get_clocks core_clk] -path_delay max \
                          -group_path_count 100000 -endpoint_path_count 1] {
        lappend endpoints [get_full_name [$path_end pin]]
    }
    return [lsort -unique $endpoints]
}

set lockup [get_pins -quiet scan_lockup_latch/Q]
if {[llength $lockup]} {
    set timed [crossing_endpoints]
    if {$::env(SIGNOFF_MODE) eq "func"} {
        unset_path_exceptions -from [get_clocks hclk] -through $lockup -to [get_clocks core_clk]
        set added {}
        foreach endpoint [crossing_endpoints] {
            if {$endpoint ni $timed} {
                lappend added $endpoint
            }
        }
        if {[llength $added] != 1 || ![string match */SCD [lindex $added 0]]} {
            puts "FAIL  func: the lockup exception removes [llength $added] endpoints ([join $added {, }]), one scan input expected"
            incr failures
        } else {
            puts "pass  func: the lockup exception removes the one endpoint [lindex $added 0] of [expr {[llength $timed] + 1}] hclk to core_clk endpoints"
        }
    } else {
        set through [find_timing_paths -through $lockup -path_delay max]
        if {![llength $through]} {
            puts "FAIL  shift: the lockup latch's path is not timed"
            incr failures
        } else {
            puts "pass  shift: the lockup latch's path to [get_full_name [[lindex $through 0] pin]] is timed"
        }
    }
}

puts "check_constraints $::env(SIGNOFF_MODE): $failures failed"
if {$failures} {
    exit 1
}
