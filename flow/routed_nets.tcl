# ==============================================================================
# routed_nets.tcl  Signal nets that have pins to join and no routing
# ==============================================================================
# Sourced by flow/eco.tcl, flow/eco_route.tcl, flow/eco_antenna.tcl and
# scripts/check_routed_nets.tcl. Run r22's ECO left net114619 (a setup
# repair buffer to _739184_/A, 27 um apart) without global-route guides, so
# the detailed router, which routes only what has guides, left it unrouted
# and reported no violation; the sign-off command's LVS and parasitics checks
# found the open.

# Names of the signal and clock nets of the block with two pins or more and
# no wire (what "wire") or no global-route guides (what "guides"); only the
# nets named in names when that list is not empty.
proc weq_unrouted_nets {block what {names {}}} {
    if {$what ni {wire guides}} {
        error "weq_unrouted_nets: what must be wire or guides, not $what"
    }
    if {[llength $names]} {
        set nets {}
        foreach name $names {
            set net [$block findNet $name]
            if {$net ne "NULL"} {
                lappend nets $net
            }
        }
    } else {
        set nets [$block getNets]
    }
    set unrouted {}
    foreach net $nets {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {$what eq "wire" ? [$net getWire] eq "NULL" : [llength [$net getGuides]] == 0} {
            lappend unrouted [$net getName]
        }
    }
    return $unrouted
}
