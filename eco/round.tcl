# ==============================================================================
# round.tcl  Timing ECO round on a routed database
# ==============================================================================
# Run by 'make eco-128' (FLOW_VARIANT eco128, on the routed database of the
# eco variant, CORE_PERIOD 7.8125), 'make eco-128m' (FLOW_VARIANT mend128t,
# on the functional ECO's database mend128, CORE_PERIOD 7.8125) and 'make
# eco-133' (FLOW_VARIANT eco133, on mend128, CORE_PERIOD 7.5), each with the
# sign-off command's extraction of its start database. WEQ_ROUND_TAG (128,
# 128m or 133) names the round's cells and reports. The floorplan, macros, pins, clock
# tree and scan chains stay as they are: the round only resizes and adds
# buffers (and, after routing, antenna diodes) and adds or removes no
# register. The 133.3 MHz round leaves every clock net alone; the 128 MHz
# round may split clock leaf nets whose registers see a slow clock slew
# (WEQ_ROUND_CLOCK_SLEW). Writes 5_4_round_grt.odb of its variant,
# which eco/round_route.tcl routes in detail.

source $::env(SCRIPTS_DIR)/load.tcl
set round_results $::env(RESULTS_DIR)
set ::env(RESULTS_DIR) $::env(WEQ_ECO_SOURCE)
load_design 6_final.odb 6_final.sdc
set ::env(RESULTS_DIR) $round_results
source $::env(FASTROUTE_TCL)
source $::env(WEQ_FLOW_DIR)/routed_nets.tcl
# Less capacity held back in the incremental global route than in the
# flow's, as in flow/eco.tcl (which says why)
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set ::round_tag $::env(WEQ_ROUND_TAG)

# Constraints at the round's period (CORE_PERIOD) with the built tree
set ::clock_tree_built 1
source $::env(WEQ_SDC)
set_propagated_clock [all_clocks]

set ::round_block [ord::get_db_block]
set ::round_dbu [$::round_block getDbUnitsPerMicron]
set round_limit_changed [expr {$::env(WEQ_ECO_CHANGE_PCT) / 100.0}]
set round_limit_moved   [expr {$::env(WEQ_ECO_MOVE_PCT) / 100.0}]

proc round_report {title} {
    puts "== $title"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 1
    set name [string map {{ } _} $title]
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $::env(REPORTS_DIR)/round_${::round_tag}_${name}_electrical.rpt
    set file [open $::env(REPORTS_DIR)/round_${::round_tag}_${name}_electrical.rpt]
    set count [regexp -all {VIOLATED} [read $file]]
    close $file
    puts "electrical violators: $count"
}

# ------------------------------------------------------------------------------
# Parasitics: the sign-off extraction of the start database at both corners
# ------------------------------------------------------------------------------

read_spef -corner slow $::env(WEQ_ECO_SPEF_SLOW)
read_spef -corner fast $::env(WEQ_ECO_SPEF_FAST)

# The SRAMs' read data outputs whose nets load them with more than 90% of
# their Liberty limit of 64 fF (0.064 pF, the one max_capacitance of both
# SRAMs' views) at either corner get a drive buffer below, as the pins over
# a limit do: run r25's sign-off run found u_surv_ram_1.u_macro/A_DOUT[3] at
# 64.95 fF at the slow corner, which this session, on the same extraction,
# did not list at the full limit. (set_max_capacitance on the pins does not
# tighten the Liberty limit in this OpenSTA.)
set sram_outputs [get_pins -hierarchical */A_DOUT*]
if {[llength $sram_outputs] == 0} {
    error "ECO round: no SRAM read data output found"
}
set sram_near {}
foreach pin $sram_outputs {
    sta::redirect_string_begin
    report_net -digits 4 [get_full_name [get_nets -of_objects $pin]]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        error "ECO round: no capacitance read for [get_full_name $pin]"
    }
    if {$high eq ""} {
        set high $low
    }
    if {$high > 0.9 * 0.064} {
        lappend sram_near [sta::sta_to_db_pin $pin]
        puts [format "ECO round: %s loaded with %.2f fF" [get_full_name $pin] [expr {$high * 1000}]]
    }
}
puts "ECO round: [llength $sram_near] of [llength $sram_outputs] SRAM outputs over 57.6 fF"
round_report "before"

remove_fillers
global_route -start_incremental

# Locations and masters before the round, fill cells aside
set ::round_before [dict create]
foreach inst [$::round_block getInsts] {
    dict set ::round_before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set start_cells [dict size $::round_before]

set ::round_touched [dict create]
proc round_touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::round_touched [$net getName] 1
    }
}

# ------------------------------------------------------------------------------
# Rebuffer chains (WEQ_ROUND_CHAINS 1; 0 keeps them, as in runs r25 and r26):
# chains of three or more rebuffer buffers in series, one load each, are
# removed inside this first incremental global route, where a removal does
# not stop the global router (flow/eco.tcl, run r22), and the round's setup
# repair then adds no buffer of its own (-skip_buffering), so that it makes
# no new chain. Run r25's worst sign-off path (-0.860 ns, into
# u_trellis.u_lanes.third[3][117]) carried a chain of ten sg13g2_buf_1 and
# one buf_2 that the ECO's setup repair had made (rebuffer114625 to
# rebuffer114635, 1.24 ns).
# ------------------------------------------------------------------------------

proc round_is_buffer {inst} {
    return [string match "sg13g2_buf_*" [[$inst getMaster] getName]]
}
proc round_remove_rebuffer_chains {} {
    set names {}
    set pins {}
    foreach inst [$::round_block getInsts] {
        if {![string match rebuffer* [$inst getName]] || ![round_is_buffer $inst]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set driver ""
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        # Only the first cell of a chain starts one
        if {$driver ne "" && [string match rebuffer* [[$driver getInst] getName]]
            && [round_is_buffer [$driver getInst]] && [llength [$input getITerms]] == 2} {
            continue
        }
        set chain [list $inst]
        set current $inst
        while {1} {
            set loads {}
            foreach iterm [[[$current findITerm X] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            set next [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : ""}]
            if {$next eq "" || ![string match rebuffer* [$next getName]] || ![round_is_buffer $next]} {
                break
            }
            lappend chain $next
            set current $next
        }
        if {[llength $chain] < 3} {
            continue
        }
        foreach cell $chain {
            lappend names [$cell getName]
        }
        if {$driver ne ""} {
            lappend pins [list [[$driver getInst] getName] [[$driver getMTerm] getName]]
        }
        foreach iterm $loads {
            lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
    }
    puts "ECO round: [llength $names] rebuffer cells in chains of three or more"
    # remove_buffers with no argument would strip every buffer, the clock
    # tree too
    if {[llength $names] == 0} {
        return
    }
    remove_buffers {*}$names
    foreach name $names {
        if {[$::round_block findInst $name] ne "NULL"} {
            error "ECO round: $name is still in the design after remove_buffers"
        }
    }
    foreach pin $pins {
        lassign $pin inst_name mterm
        set inst [$::round_block findInst $inst_name]
        if {$inst ne "NULL"} {
            round_touch [[$inst findITerm $mterm] getNet]
        }
    }
}
# Not usable yet: in both of run r27's tries remove_buffers stopped the
# global router here with GRT-0703 (no segment found that connects to a pin
# position) on the 37 chained cells of run r24's database, once on the
# extraction alone and once after the placement estimate, which
# flow/eco.tcl has before its own removal (the estimate replaces every
# net's parasitics, so the extraction is read again over it).
set round_chains [expr {[info exists ::env(WEQ_ROUND_CHAINS)] && $::env(WEQ_ROUND_CHAINS)}]
if {$round_chains} {
    estimate_parasitics -placement
    read_spef -corner slow $::env(WEQ_ECO_SPEF_SLOW)
    read_spef -corner fast $::env(WEQ_ECO_SPEF_FAST)
    round_remove_rebuffer_chains
}

# ------------------------------------------------------------------------------
# Clock leaf nets with a slow clock slew at their registers (the 128 MHz round
# alone: WEQ_ROUND_CLOCK_SLEW in ns at the slow corner, 0 for none; the
# 133.3 MHz round keeps the clock tree). On the ECO database of run r24 the
# clock pins over the sign-off limit (150 ps at the typical corner) were the
# registers of five leaf nets of u_out's gated clock, each a sg13g2_buf_16
# with six loads spread over 222 x 321 um to 306 x 171 um along the reorder
# SRAMs (0.18 to 0.33 ns at the slow corner by the flow's extraction): the
# wire, not the driver, makes the slew. Each such net's sinks are split
# along the longer side of their box into parts of about
# WEQ_ROUND_CLOCK_SPAN um (two at least), and each part gets a sg13g2_buf_8
# at its centre, fed by the leaf net: every sink of the net gets the same
# extra buffer, and each buffer drives a short net. Run r25 split each net
# in two halves: u_trellis.cycle_1, on a half of about 420 um of the east
# trunk's clknet_3_7 (848 um), still read 180.03 ps at the typical corner
# in sign-off.
# ------------------------------------------------------------------------------

set clock_split 0
if {$::env(WEQ_ROUND_CLOCK_SLEW) > 0} {
    set leaf_nets [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin slew_max] > $::env(WEQ_ROUND_CLOCK_SLEW)} {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                dict set leaf_nets [[$iterm getNet] getName] [get_property $pin slew_max]
            }
        }
    }
    set clock_buffer [[ord::get_db] findMaster sg13g2_buf_8]
    dict for {name slew} $leaf_nets {
        set net [$::round_block findNet $name]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend sinks [list $iterm $x $y]
            }
        }
        if {[llength $sinks] < 2} {
            continue
        }
        set xs {}
        set ys {}
        foreach sink $sinks {
            lappend xs [lindex $sink 1]
            lappend ys [lindex $sink 2]
        }
        set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                        >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
        set sinks [lsort -integer -index $axis $sinks]
        set coords [lmap sink $sinks {lindex $sink $axis}]
        set span [expr {double([lindex $coords end] - [lindex $coords 0]) / $::round_dbu}]
        set parts [expr {max(2, min([llength $sinks], int(ceil($span / $::env(WEQ_ROUND_CLOCK_SPAN)))))}]
        set groups {}
        for {set part 0} {$part < $parts} {incr part} {
            set first [expr {($part * [llength $sinks]) / $parts}]
            set last [expr {(($part + 1) * [llength $sinks]) / $parts - 1}]
            lappend groups [lrange $sinks $first $last]
        }
        round_touch $net
        foreach group $groups {
            set cx 0
            set cy 0
            foreach sink $group {
                incr cx [lindex $sink 1]
                incr cy [lindex $sink 2]
            }
            set cx [expr {$cx / [llength $group]}]
            set cy [expr {$cy / [llength $group]}]
            set buffer_name eco${::round_tag}_clock_$clock_split
            set buffer [odb::dbInst_create $::round_block $clock_buffer $buffer_name]
            $buffer setLocation $cx $cy
            $buffer setPlacementStatus PLACED
            set output [odb::dbNet_create $::round_block ${buffer_name}_net]
            $output setSigType CLOCK
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $output
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output
            round_touch $output
            incr clock_split
        }
        puts [format "ECO round: clock net %s (%.3f ns at a register, %.0f um) split over %d buffers, %d sinks" \
            $name $slew $span $parts [llength $sinks]]
    }
}
puts "ECO round: $clock_split clock buffers"

# ------------------------------------------------------------------------------
# Frozen clock tree: every clock net, and each cell whose inputs are all on
# clock nets. Clock gates stay free because their enable pin is a data load
# that the repairs may buffer.
# ------------------------------------------------------------------------------

set clock_nets 0
set clock_cells [dict create]
foreach net [$::round_block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    $net setDoNotTouch 1
    incr clock_nets
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set clock_cells [[$iterm getInst] getName] [$iterm getInst]
        }
    }
}
foreach inst [dict values $clock_cells] {
    set clock_only 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK")} {
            set clock_only 0
        }
    }
    if {$clock_only} {
        $inst setDoNotTouch 1
    }
}
puts "ECO round: $clock_nets clock nets held"


# ------------------------------------------------------------------------------
# Slew and capacitance misses on the extracted wires: a strong buffer beside
# each driver takes all its loads. repair_design judges a net on its own
# Steiner estimate, which it finds short for these nets, and so leaves them
# (run r13 and this round's first trial).
# ------------------------------------------------------------------------------

set drivers [dict create]
set report [open $::env(REPORTS_DIR)/round_${::round_tag}_before_electrical.rpt]
foreach line [split [read $report] \n] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> inst_name pin_name]} {
        continue
    }
    # The database keeps brackets in instance names escaped
    set inst [$::round_block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$::round_block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
        puts "ECO round: $inst_name/$pin_name not found, left"
        continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        puts "ECO round: $inst_name/$pin_name not found, left"
        continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set drivers [$net getName] $iterm
        }
    }
}
close $report
foreach iterm $sram_near {
    dict set drivers [[$iterm getNet] getName] $iterm
}

set slew_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set slew_count 0
dict for {name driver} $drivers {
    set net [$driver getNet]
    set buffer [odb::dbInst_create $::round_block $slew_buffer eco${::round_tag}_drive_$slew_count]
    # Beside the driver's cell, or for an SRAM at its pin: the macro's origin
    # lies hundreds of um from its data pins
    if {[[[$driver getInst] getMaster] isBlock]} {
        lassign [$driver getAvgXY] found x y
        $buffer setLocation $x $y
    } else {
        $buffer setLocation {*}[[$driver getInst] getLocation]
    }
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $::round_block eco${::round_tag}_drive_${slew_count}_net]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    round_touch $net
    round_touch $output
    puts "ECO round: [[$driver getInst] getName]/[[$driver getMTerm] getName] drives [llength $loads] loads through eco${::round_tag}_drive_$slew_count"
    incr slew_count
}
puts "ECO round: $slew_count drive buffers"

# Output ports whose driver is no buffer (or tie cell) get a buffer of their
# own beside the port: the sign-off command's electrical check (port_buffers)
# found scan_out[2], scan_out[3] and scan_out[4] of run r25's database on the
# Q nets of their chains' last registers, which feed logic as well.
set port_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set port_count 0
foreach bterm [$::round_block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[[$iterm getInst] getMaster] getName]
        }
    }
    if {[string match sg13g2_buf_* $driver] || [string match sg13g2_tie* $driver]} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    set name eco${::round_tag}_port_$port_count
    set buffer [odb::dbInst_create $::round_block $port_buffer_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $::round_block ${name}_net]
    $bterm disconnect
    $bterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    round_touch $net
    round_touch $output
    puts "ECO round: output port [$bterm getName] gets $name"
    incr port_count
}
puts "ECO round: $port_count port buffers"

# The drive buffers' nets get new global routes before any repair: with
# their old routes still open in the incremental global route, setup repair
# stopped with GRT-0703 (this round's second trial). Each net routed again
# must have guides (flow/routed_nets.tcl).
global_route -end_incremental
dict for {old new} [weq_route_unguided $::round_block [dict keys $::round_touched]] {
    dict unset ::round_touched $old
    round_touch [$::round_block findNet $new]
}
global_route -start_incremental

# Nets that the round changes fall back to the placement estimate. The
# estimate must follow the start of the incremental global route, or
# repair_design stops with EST-0104, and it replaces every net's parasitics,
# so the extraction is read again over it, without the nets edited above.
set names [open $::env(RESULTS_DIR)/round_edited_nets.txt w]
puts $names [join [dict keys $::round_touched] \n]
close $names
foreach corner {slow fast} spef [list $::env(WEQ_ECO_SPEF_SLOW) $::env(WEQ_ECO_SPEF_FAST)] {
    exec python3 $::env(WEQ_FLOW_DIR)/spef_drop_nets.py $spef $::env(RESULTS_DIR)/round_edited_nets.txt \
        $::env(RESULTS_DIR)/round_kept_$corner.spef >@ stdout
}
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/round_kept_$corner.spef
    file delete $::env(RESULTS_DIR)/round_kept_$corner.spef
}
round_report "after drive buffers"

# ------------------------------------------------------------------------------
# Repairs: slew and capacitance on the extracted wires, then setup at the period
# within the round's share of new buffers, then hold
# ------------------------------------------------------------------------------

repair_design -slew_margin 15 -cap_margin 15 -verbose
round_report "after repair_design"

# No buffer removal: in a second incremental global route, as here after the
# drive buffers', a removal stopped the global router with GRT-0013 (a net
# not present in its structures) in run r22's third try of flow/eco.tcl
repair_timing -setup -setup_margin 0 -max_iterations $::env(WEQ_ECO_SETUP_ITERATIONS) \
    -repair_tns 10 -max_buffer_percent 1.5 -skip_buffer_removal \
    {*}[expr {$round_chains ? "-skip_buffering" : ""}] -verbose
round_report "after setup repair"

# Hold margin above the flow's 0.05 ns: shift mode at the fast corner read
# 7 ps worse in sign-off than in the flow (run r13)
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 1.0 -verbose
round_report "after hold repair"

# New and resized cells are legalized with every other cell held
foreach inst [$::round_block getInsts] {
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $::round_before [$inst getName]] && [dict get $::round_before [$inst getName]] eq $now
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$::round_block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Round budget: cells added or resized, and cells moved, against the start
# ------------------------------------------------------------------------------

set added 0
set resized 0
set moved 0
set touched [dict create]
foreach inst [$::round_block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    if {![dict exists $::round_before $name]} {
        incr added
    } else {
        lassign [dict get $::round_before $name] x0 y0 master0
        if {$master ne $master0} {
            incr resized
        } elseif {$x != $x0 || $y != $y0} {
            incr moved
        } else {
            continue
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
set removed 0
foreach name [dict keys $::round_before] {
    if {[$::round_block findInst $name] eq "NULL"} {
        incr removed
    }
}
puts [format "ECO round: %d cells at the start, %d added, %d resized, %d removed, %d moved" \
    $start_cells $added $resized $removed $moved]
if {$added + $resized + $removed > $round_limit_changed * $start_cells} {
    error "ECO round: [expr {$added + $resized + $removed}] cells changed, over $::env(WEQ_ECO_CHANGE_PCT)% of $start_cells"
}
if {$moved > $round_limit_moved * $start_cells} {
    error "ECO round: $moved cells moved, over $::env(WEQ_ECO_MOVE_PCT)% of $start_cells"
}

# ------------------------------------------------------------------------------
# Routing of what changed
# ------------------------------------------------------------------------------

# The hold on the clock tree ends with the repairs: a resized register's
# clock pin moves, so its leaf net is routed again too
foreach net [$::round_block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
    }
}
foreach inst [$::round_block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
    }
}

foreach name [dict keys $::round_touched] {
    dict set touched $name 1
}
puts "ECO round: [dict size $touched] nets to route again"
foreach name [dict keys $touched] {
    set net [$::round_block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/round_${::round_tag}_congestion.rpt
set renamed [weq_route_unguided $::round_block [dict keys $touched]]
set routed {}
foreach name [dict keys $touched] {
    lappend routed [expr {[dict exists $renamed $name] ? [dict get $renamed $name] : $name}]
}
weq_detour_report $::round_block $routed $::env(REPORTS_DIR)/round_${::round_tag}_detours.rpt

# No antenna repair here. Run r14 repaired antennas after the incremental
# global route had ended, so that its diodes were placed and legalized among
# wires already routed, and every try of its detailed routing stopped on pins
# without an access point (DRT-1231) on nets that it had not touched. The
# 128 MHz ECO of run r19 repaired antennas only inside its incremental route
# and after detailed routing, in rounds, and its detailed routing met no such
# pin. That difference is taken as the likely cause, and the round follows
# run r19: flow/eco_antenna.tcl repairs its antennas after detailed routing.
write_db $::env(RESULTS_DIR)/5_4_round_grt.odb
