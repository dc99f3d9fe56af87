# ==============================================================================
# routed_nets.tcl  Signal nets that have pins to join and no routing
# ==============================================================================
# Sourced by flow/eco.tcl, flow/eco_route.tcl, flow/eco_antenna.tcl,
# eco/round.tcl, eco/round_route.tcl and scripts/check_routed_nets.tcl. Run r22's ECO left net114619 (a setup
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

# After an incremental global route: every net that it routed again must
# have guides, or detailed routing leaves it open (run r22: net114619). The
# pins of each net without are moved to a new net NAME_eco, which one more
# incremental route then routes: in run r23 the global router routed
# net114619 neither in the ECO's route nor after its pins were connected
# again, and routed a new net with the same pins (6 guides), as a scratch
# session on run r22's database showed. Returns a dict of old name to new
# name; stops on a port's net, or on a new net still without guides.
proc weq_route_unguided {block names} {
    set unrouted [weq_unrouted_nets $block guides $names]
    set renamed [dict create]
    if {[llength $unrouted] == 0} {
        return $renamed
    }
    puts "ECO: [llength $unrouted] nets without guides after the incremental global route: [join $unrouted { }]"
    global_route -start_incremental
    foreach name $unrouted {
        set old [$block findNet $name]
        if {[llength [$old getBTerms]]} {
            error "ECO: $name, a port's net, has no guides"
        }
        set new [odb::dbNet_create $block ${name}_eco]
        $new setSigType [$old getSigType]
        foreach iterm [$old getITerms] {
            $iterm disconnect
            $iterm connect $new
        }
        odb::dbNet_destroy $old
        dict set renamed $name ${name}_eco
        puts "ECO: the pins of $name move to ${name}_eco"
    }
    global_route -end_incremental
    set unrouted [weq_unrouted_nets $block guides [dict values $renamed]]
    if {[llength $unrouted]} {
        error "ECO: nets still without guides: [join $unrouted { }]"
    }
    return $renamed
}

# Routed nets whose global-route guides reach far beyond their pins: the
# box of the guides against the box of the pins, for each net named. Run
# r21g's second incremental global route took eco_clock_split_12_net (pins
# within x 2712 to 2868 um) over guides from x 1735 um: 0.787 pF and
# 0.718 ns of wire delay at the fast corner, and hold -0.693 ns at u_out
# after detailed routing, which the global route's estimate did not show.
# Guides are whole global-route tiles, so a few tiles over the pins' box are
# normal: a signal net is listed at 200 um over it, a clock net at 60 um.
proc weq_detour_report {block names path} {
    set dbu [$block getDbUnitsPerMicron]
    set file [open $path w]
    set count 0
    set clock_count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set px {}
        set py {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend px $x
                lappend py $y
            }
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {$found} {
                lappend px $x
                lappend py $y
            }
        }
        set gx {}
        set gy {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend gx [$box xMin] [$box xMax]
            lappend gy [$box yMin] [$box yMax]
        }
        if {[llength $px] < 2 || [llength $gx] == 0} {
            continue
        }
        set pins [expr {([tcl::mathfunc::max {*}$px] - [tcl::mathfunc::min {*}$px]
                         + [tcl::mathfunc::max {*}$py] - [tcl::mathfunc::min {*}$py]) / double($dbu)}]
        set guides [expr {([tcl::mathfunc::max {*}$gx] - [tcl::mathfunc::min {*}$gx]
                           + [tcl::mathfunc::max {*}$gy] - [tcl::mathfunc::min {*}$gy]) / double($dbu)}]
        set clock [expr {[$net getSigType] eq "CLOCK"}]
        if {$guides > $pins + ($clock ? 60.0 : 200.0)} {
            puts $file [format "%s %s pins %.1f um guides %.1f um" [expr {$clock ? "clock" : "signal"}] $name $pins $guides]
            incr count
            incr clock_count $clock
        }
    }
    close $file
    puts "ECO detours: $count routed nets over their pins' box ($clock_count clock nets), listed in [file tail $path]"
}
