# ==============================================================================
# eco.tcl  Timing, clock, scan and antenna ECO on the routed base database
# ==============================================================================
# Run by 'make eco' (FLOW_VARIANT eco). Reads 6_final.odb of the base variant
# with the sign-off command's own extraction of that database at each corner
# (WEQ_ECO_SPEF_SLOW, WEQ_ECO_SPEF_FAST), makes the edits below, repairs,
# legalizes the changed cells with every other cell held, and ends the
# incremental global route with the touched nets' old wires removed. Writes
# 5_4_eco_grt.odb of the eco variant; flow/eco_route.tcl routes it in detail
# and flow/eco_antenna.tcl repairs the antenna rule on the new wires.
#
# Edits; 1 to 4 came from sign-off reports of run r10 and act only where
# their condition holds on the database read:
#   1. clock gate drive buffers that placement left far from their gate are
#      moved beside it: u_traceback's gate drove 377 fF through a 355 um wire
#      (1.69 ns), which made its registers 2.4 ns late and failed hold
#   2. clock buffers with more than eight loads get a sibling buffer that
#      takes half of them (the kit's fanout limit of 8)
#   3. clock sinks whose clock slew is high get a buffer of their own (off
#      by default since run r21, section 3)
#   4. chain 7 of the scan chains no longer feeds its lockup latch from a
#      synchronizer's first stage
#   5. nets over the antenna rule get diodes
#   6. repair_design for slew, capacitance and fanout, a bounded setup
#      repair, optionally the removal of the chains that it made and a
#      second setup repair without buffering, then hold repair
#   8. optional useful skew after the setup repair (flow/eco_skew.tcl)
#   7. hold endpoints that the hold repair leaves (RSZ-0064: run r18 left a
#      scan input 0.343 ns short at global route) get delay cells ahead of
#      the endpoint pin alone, up to three a pin
#   9. optional repair rounds on the incremental global route's estimate of
#      the edited nets (WEQ_ECO_GRT_ROUNDS)

source $::env(SCRIPTS_DIR)/load.tcl
set eco_results $::env(RESULTS_DIR)
set ::env(RESULTS_DIR) $::env(WEQ_ECO_SOURCE)
load_design 6_final.odb 6_final.sdc
set ::env(RESULTS_DIR) $eco_results
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
source $::env(WEQ_FLOW_DIR)/routed_nets.tcl
# The incremental global route of the routed die finds the capacity that the
# flow's adjustments leave, less every unchanged net's guides, and detours
# the nets it routes again: run r21g's detour report listed 175 nets, among
# them u_trellis.u_lanes.current nets of the recursion at 250 to 330 um over
# their pins' box. The ECO's few thousand nets take less held back, on the
# lower layers above all; detailed routing sees the real wires.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

set ::eco_block  [ord::get_db_block]
set ::eco_dbu    [$::eco_block getDbUnitsPerMicron]
set ::eco_buffer [[ord::get_db] findMaster sg13g2_buf_16]
# Nets to route again in the next incremental global route (emptied at the
# start of each repair round, section 9), and every net edited since the
# start, whose sign-off extraction no longer holds
set ::eco_touched [dict create]
set ::eco_edited [dict create]

proc eco_touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::eco_touched [$net getName] 1
        dict set ::eco_edited [$net getName] 1
    }
}

# Locations and masters of every cell, to find what moves from here on
proc eco_snapshot {} {
    set ::eco_before [dict create]
    foreach inst [$::eco_block getInsts] {
        dict set ::eco_before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
}

# Routed nets whose guides reach far beyond their pins (flow/routed_nets.tcl)
proc eco_detour_report {report} {
    weq_detour_report $::eco_block [dict keys $::eco_touched] $::env(REPORTS_DIR)/$report
}

proc eco_report {title} {
    puts "== $title"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 1
    report_checks -path_delay min -group_path_count 3 -format end -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $::env(REPORTS_DIR)/eco_[string map {{ } _} $title]_electrical.rpt
    set file [open $::env(REPORTS_DIR)/eco_[string map {{ } _} $title]_electrical.rpt]
    set count [regexp -all {VIOLATED} [read $file]]
    close $file
    puts "electrical violators: $count"
}

# Parasitics again: every net of a cell that is new, resized or moved since
# the start, and every net edited by hand, takes the placement estimate; the
# rest keep the sign-off extraction
proc eco_reload_parasitics {} {
    foreach inst [$::eco_block getInsts] {
        set name [$inst getName]
        set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
        if {![dict exists $::eco_before $name] || [dict get $::eco_before $name] ne $now} {
            foreach iterm [$inst getITerms] {
                eco_touch [$iterm getNet]
            }
        }
    }
    set names [open $::env(RESULTS_DIR)/eco_edited_nets.txt w]
    puts $names [join [dict keys $::eco_edited] \n]
    close $names
    estimate_parasitics -placement
    dict for {corner spef} $::eco_spef {
        exec python3 $::env(WEQ_FLOW_DIR)/spef_drop_nets.py $spef \
            $::env(RESULTS_DIR)/eco_edited_nets.txt $::env(RESULTS_DIR)/eco_kept_$corner.spef >@ stdout
        read_spef -corner $corner $::env(RESULTS_DIR)/eco_kept_$corner.spef
        file delete $::env(RESULTS_DIR)/eco_kept_$corner.spef
    }
}

# Chains of three or more rebuffer cells in series, one load each, as the
# setup repair leaves them on side paths: the base database of run r21 held
# 15 (128 cells, up to 18 long) and run r21g's ECO 26 (148 cells); six buf_1
# of one such chain gave 0.58 ns of the worst routed setup path of run r21g
# (u_lanes.third[3][106], -1.147 ns). They are removed, the nets on both
# sides routed again, and the repairs that follow judge the paths anew.
# Only ahead of the first repairs, inside the incremental global route: in a
# repair round, outside it, remove_buffers stopped the global router with
# GRT-0013 (a net not present in its structures) in run r22's first try.
proc eco_is_buffer {inst} {
    return [string match "sg13g2_buf_*" [[$inst getMaster] getName]]
}
proc eco_remove_rebuffer_chains {} {
    set names {}
    set pins {}
    foreach inst [$::eco_block getInsts] {
        if {![string match rebuffer* [$inst getName]] || ![eco_is_buffer $inst]} {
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
            && [eco_is_buffer [$driver getInst]] && [llength [$input getITerms]] == 2} {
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
            if {$next eq "" || ![string match rebuffer* [$next getName]] || ![eco_is_buffer $next]} {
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
    puts "ECO chains: [llength $names] rebuffer cells in chains of three or more"
    # remove_buffers with no argument would strip every buffer, the clock
    # tree too
    if {[llength $names] == 0} {
        return
    }
    remove_buffers {*}$names
    foreach name $names {
        if {[$::eco_block findInst $name] ne "NULL"} {
            error "ECO chains: $name is still in the design after remove_buffers"
        }
    }
    foreach pin $pins {
        lassign $pin inst_name mterm
        set inst [$::eco_block findInst $inst_name]
        if {$inst ne "NULL"} {
            eco_touch [[$inst findITerm $mterm] getNet]
        }
    }
}

# ------------------------------------------------------------------------------
# Parasitics: the sign-off command's extraction of the base database at each
# corner (the flow's own single extraction read 12% less capacitance at the
# slow corner in run r13). Nets that the edits change get the placement
# estimate instead (below), since the extraction no longer fits their pins.
# ------------------------------------------------------------------------------

set ::eco_spef [dict create slow $::env(WEQ_ECO_SPEF_SLOW) fast $::env(WEQ_ECO_SPEF_FAST)]
dict for {corner spef} $::eco_spef {
    if {![file exists $spef]} {
        error "ECO: no sign-off extraction $spef for corner $corner"
    }
    read_spef -corner $corner $spef
}
eco_report "before"

# Locations and masters before the edits, to find what moved
eco_snapshot

# Every edit from here on is seen by the incremental global route
remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------------------
# 5. Antenna diodes on the routed wires, ahead of the other edits
# ------------------------------------------------------------------------------

if {[check_antennas]} {
    repair_antennas -ratio_margin 20
}

# ------------------------------------------------------------------------------
# 1. Clock gate drive buffers beside their gates
# ------------------------------------------------------------------------------

foreach inst [$::eco_block getInsts] {
    if {![string match *_clock_gate_u_cell_drive [$inst getName]]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    set gate ""
    foreach iterm [$input getITerms] {
        if {[[$iterm getMTerm] getName] eq "GCLK"} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq ""} {
        continue
    }
    lassign [$gate getLocation] gate_x gate_y
    lassign [$inst getLocation] x y
    set distance [expr {(abs($gate_x - $x) + abs($gate_y - $y)) / double($::eco_dbu)}]
    if {$distance > 20.0} {
        set width [[$gate getMaster] getWidth]
        $inst setLocation [expr {$gate_x + $width}] $gate_y
        $inst setPlacementStatus PLACED
        eco_touch $input
        eco_touch [[$inst findITerm X] getNet]
        puts [format "ECO clock: %s moved %.0f um to its gate %s" [$inst getName] $distance [$gate getName]]
    }
}

# ------------------------------------------------------------------------------
# 2. Clock buffers over the fanout limit: a sibling buffer takes half the loads
# ------------------------------------------------------------------------------

proc eco_sink_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc eco_split {driver loads name} {
    set input [[$driver findITerm A] getNet]
    set sumx 0.0
    set sumy 0.0
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        set sumx [expr {$sumx + $x}]
        set sumy [expr {$sumy + $y}]
    }
    set x [expr {round($sumx / [llength $loads])}]
    set y [expr {round($sumy / [llength $loads])}]
    set buffer [odb::dbInst_create $::eco_block $::eco_buffer $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $::eco_block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    eco_touch $input
    foreach iterm $loads {
        eco_touch [$iterm getNet]
        $iterm disconnect
        $iterm connect $output
    }
    eco_touch $output
    return $buffer
}

set split_count 0
foreach inst [$::eco_block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_buf_16"} {
        continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
        continue
    }
    set loads [eco_sink_loads $output]
    if {[llength $loads] <= 8} {
        continue
    }
    # The loads in groups of at most eight along the wider side of their box;
    # the driver keeps the first group, and each other group gets a sibling
    # buffer on the driver's input (run r18: the first buffer of six region
    # trunks' trees drove 32 loads)
    set keyed {}
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set along_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    foreach iterm $loads x $xs y $ys {
        lappend keyed [list [expr {$along_x ? $x : $y}] $iterm]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 1} {$group < $groups} {incr group} {
        set moved [lmap entry [lrange $keyed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] { lindex $entry 1 }]
        eco_split $inst $moved eco_clock_split_$split_count
        puts "ECO clock: [$inst getName] had [llength $loads] loads; [llength $moved] moved to eco_clock_split_$split_count"
        incr split_count
    }
}

# ------------------------------------------------------------------------------
# 3. Clock sinks with a slow clock edge get a buffer of their own, fed from
#    their leaf buffer's input; none when WEQ_ECO_CLOCK_SLEW is 0. Off by
#    default since run r21: its sink buffers hang one level up the tree, so
#    21 of them loaded u_out's level-0 and split nets (20, 13 and 12 loads
#    over the fanout limit of 8, clock-pin slew 591.64 ps at the typical
#    corner by the sign-off command), three more the net of
#    clkbuf_2_2_0_clock_east_trunk_3_net_regs (0.135 to 0.459 pF), whose
#    rerouted subtree made the insertion delay 2.924 ns and the hold misses
#    of up to -0.351 ns at u_trellis.sv_wdata
# ------------------------------------------------------------------------------

set slew_limit $::env(WEQ_ECO_CLOCK_SLEW)
set slew_count 0
set slew_pins [expr {$slew_limit > 0 ? [all_registers -clock_pins] : {}}]
if {$slew_limit <= 0} {
    puts "ECO clock: no sink buffers (WEQ_ECO_CLOCK_SLEW 0)"
}
foreach pin $slew_pins {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $slew_limit} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set driver ""
    foreach item [$net getITerms] {
        if {[$item isOutputSignal]} {
            set driver [$item getInst]
        }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne "sg13g2_buf_16"} {
        puts "ECO clock: [get_full_name $pin] slew $slew ns, driver not a clock buffer, left"
        continue
    }
    eco_split $driver [list $iterm] eco_clock_sink_$slew_count
    puts [format "ECO clock: %s slew %.3f ns, own buffer eco_clock_sink_%d" [get_full_name $pin] $slew $slew_count]
    incr slew_count
}

# ------------------------------------------------------------------------------
# 4. Scan chain 7: the register ahead of the lockup latch is no synchronizer
#    first stage
# ------------------------------------------------------------------------------

# The register that drives a net, through buffers
proc eco_source_register {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] ne "sg13g2_buf_1" && ![string match sg13g2_buf_* [[$inst getMaster] getName]]
            && ![string match sg13g2_dly* [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
}

# The scan input pins that a register's output reaches, through buffers
proc eco_scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ($pin eq "D" && [$inst getName] eq "scan_lockup_latch")} {
            lappend found $iterm
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dly* $master]} {
            lappend found {*}[eco_scan_loads [[$inst findITerm X] getNet]]
        }
    }
    return $found
}

set latch [$::eco_block findInst scan_lockup_latch]
set latch_d [$latch findITerm D]
set feeder [eco_source_register [$latch_d getNet]]
if {$feeder ne "" && [string match *first_stage* [$feeder getName]]} {
    # Walk back from the latch through the hclk part to the last register that
    # is not a first stage
    set chain_tail [list $feeder]
    set current $feeder
    while {1} {
        set previous [eco_source_register [[$current findITerm SCD] getNet]]
        if {$previous eq ""} {
            error "ECO scan: chain 7 ends at a port before a register that is not a first stage"
        }
        set current $previous
        if {![string match *first_stage* [$current getName]]} {
            break
        }
        set chain_tail [linsert $chain_tail 0 $current]
    }
    # current: the register to move; chain_tail: the first stages after it
    set moved $current
    set moved_in [[$moved findITerm SCD] getNet]
    set next_scd [lindex [eco_scan_loads [[$moved findITerm Q] getNet]] 0]
    set latch_net [$latch_d getNet]
    # previous -> first of chain_tail; last of chain_tail -> moved -> latch
    eco_touch [$next_scd getNet]
    eco_touch $moved_in
    eco_touch $latch_net
    eco_touch [[$moved findITerm Q] getNet]
    $next_scd disconnect
    $next_scd connect $moved_in
    [$moved findITerm SCD] disconnect
    [$moved findITerm SCD] connect $latch_net
    $latch_d disconnect
    $latch_d connect [[$moved findITerm Q] getNet]
    puts "ECO scan: [$moved getName] moved behind [[lindex $chain_tail end] getName], ahead of the lockup latch"
} else {
    puts "ECO scan: lockup latch fed by [expr {$feeder eq "" ? "nothing" : [$feeder getName]}], left"
}

# ------------------------------------------------------------------------------
# 6. Electrical and hold repair
# ------------------------------------------------------------------------------

# The edited nets take the placement estimate, every other net the extraction
# again. estimate_parasitics replaces all parasitics, so the extraction is
# read after it, without the edited nets.
set names [open $::env(RESULTS_DIR)/eco_edited_nets.txt w]
puts $names [join [dict keys $::eco_edited] \n]
close $names
estimate_parasitics -placement
dict for {corner spef} $::eco_spef {
    exec python3 $::env(WEQ_FLOW_DIR)/spef_drop_nets.py $spef \
        $::env(RESULTS_DIR)/eco_edited_nets.txt $::env(RESULTS_DIR)/eco_kept_$corner.spef >@ stdout
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_kept_$corner.spef
    file delete $::env(RESULTS_DIR)/eco_kept_$corner.spef
}
eco_report "after clock and scan edits"

# The kit's fanout limit of 8, which the sign-off command applies to every
# net (run r18: 33 nets over it, among them placement's buffers with up to
# 21 loads)
set_max_fanout 8 [current_design]
# A transition target for this repair alone, below the kit's Liberty limit:
# on the sign-off extraction of run r18 the worst setup path lost 4 ns in
# four cells on long wires (a register's Q at 2.11 ns slew into 335 fF, a
# buf_1 at 1.29 ns into 250 fF, a nor2_1 at 0.94 ns), which the placement
# and global route estimates had shown short
set_max_transition $::env(WEQ_ECO_MAX_TRANSITION) [current_design]
eco_remove_rebuffer_chains
eco_reload_parasitics
eco_report "after rebuffer chains removed"
repair_design -slew_margin 20 -cap_margin 20 -verbose
eco_report "after repair_design"

# Setup repair is bounded: the trellis loop misses by more than sizing can
# recover (run r12), and the aim here is the paths that the edits moved
repair_timing -setup -setup_margin 0 -max_iterations $::env(WEQ_ECO_SETUP_ITERATIONS) -repair_tns 10 -verbose
eco_report "after setup repair"

# The setup repair strings its own rebuffer chains: run r25's worst sign-off
# path (-0.860 ns) held eleven one-load buffers (1.24 ns) that run r24's
# setup repair had made here, after the removal above. With
# WEQ_ECO_LATE_CHAINS=1 they are removed in this session too, where the
# removal above works, slew and capacitance are repaired again, and a second
# setup repair sizes, swaps and clones but adds no buffer. The step stops
# the session when it leaves the worst setup slack more than
# WEQ_ECO_LATE_CHAINS_LOSS ns worse than before it, so that 'make
# eco-stages' runs the session again without it.
if {$::env(WEQ_ECO_LATE_CHAINS)} {
    # The figure before the step is taken on the same parasitics as the one
    # after it: the cells that the repairs changed take the placement
    # estimate first. Run r28 (commit 93d1ed2) took it before this reload
    # (-0.528 ns) and the later figures after one (-0.635 ns after the
    # removal, -0.685 ns and TNS -142.1 ns after the second repair, against
    # TNS -243.8 ns before), so its comparison was not like for like.
    eco_reload_parasitics
    set late_before [sta::worst_slack -max]
    eco_remove_rebuffer_chains
    eco_reload_parasitics
    eco_report "after late rebuffer chains removed"
    repair_design -slew_margin 20 -cap_margin 20 -verbose
    repair_timing -setup -setup_margin 0 -max_iterations $::env(WEQ_ECO_SETUP_ITERATIONS) -repair_tns 10 \
        -skip_buffering -verbose
    eco_report "after late setup repair"
    set late_after [sta::worst_slack -max]
    puts [format "ECO late chains: worst setup slack %.3f ns before, %.3f ns after" $late_before $late_after]
    if {$late_after < $late_before - $::env(WEQ_ECO_LATE_CHAINS_LOSS)} {
        error [format "ECO late chains: worst setup slack %.3f ns after the step against %.3f ns before" \
            $late_after $late_before]
    }
}

# ------------------------------------------------------------------------------
# 8. Useful skew (flow/eco_skew.tcl) at registers that still miss setup at D
#    and have slack after Q, WEQ_ECO_SKEW_PASSES delay cells a clock pin at
#    most; none when 0
# ------------------------------------------------------------------------------

if {$::env(WEQ_ECO_SKEW_PASSES) > 0} {
    source $::env(WEQ_FLOW_DIR)/eco_skew.tcl
    eco_useful_skew $::env(WEQ_ECO_SKEW_PASSES) 0.35
    eco_report "after useful skew"
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
eco_report "after hold repair"

# ------------------------------------------------------------------------------
# 7. Hold endpoints left by the repair get delay cells of their own, placed at
#    the endpoint pin; the driver's other loads keep their timing
# ------------------------------------------------------------------------------

set ::eco_delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set delay_count 0
for {set pass 1} {$pass <= 3} {incr pass} {
    set ends [find_timing_paths -path_delay min -slack_max [expr {-0.001}] \
                  -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        break
    }
    foreach end $ends {
        set pin [get_property $end endpoint]
        set slack [get_property $end slack]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            puts "ECO hold: [get_full_name $pin] ($slack ns) is a port, left"
            continue
        }
        set net [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        set name eco_hold_dly_$delay_count
        set cell [odb::dbInst_create $::eco_block $::eco_delay_cell $name]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set output [odb::dbNet_create $::eco_block ${name}_net]
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $output
        $iterm disconnect
        $iterm connect $output
        eco_touch $net
        eco_touch $output
        puts [format "ECO hold: pass %d, %s at %.3f ns gets %s" $pass [get_full_name $pin] $slack $name]
        incr delay_count
    }
    eco_reload_parasitics
}
puts "ECO hold: $delay_count delay cells at endpoints"
eco_report "after endpoint delay cells"

# ------------------------------------------------------------------------------
# Legalization and wires of what changed
# ------------------------------------------------------------------------------

# New, moved and resized cells are legalized with every other cell held; the
# nets of every cell that is new, resized or moved since the start, and every
# net edited by hand, lose their old wires and are connected again inside the
# incremental global route, so that each gets fresh guides whichever step
# edited it. Ends the incremental global route that the caller started.
proc eco_legalize_and_route {report} {
    foreach inst [$::eco_block getInsts] {
        set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
        if {[dict exists $::eco_before [$inst getName]] && [dict get $::eco_before [$inst getName]] eq $now
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$::eco_block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose

    set changed {}
    foreach inst [$::eco_block getInsts] {
        set name [$inst getName]
        set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
        if {![dict exists $::eco_before $name] || [dict get $::eco_before $name] ne $now} {
            lappend changed $inst
            foreach iterm [$inst getITerms] {
                eco_touch [$iterm getNet]
            }
        }
    }
    puts "ECO: [llength $changed] cells new, resized or moved; [dict size $::eco_touched] nets to route again"

    foreach name [dict keys $::eco_touched] {
        set net [$::eco_block findNet $name]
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
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$report
    # Every net routed again must have guides (flow/routed_nets.tcl)
    dict for {old new} [weq_route_unguided $::eco_block [dict keys $::eco_touched]] {
        dict unset ::eco_touched $old
        eco_touch [$::eco_block findNet $new]
    }
    eco_detour_report [string map {congestion detours} $report]
}

# Parasitics after an incremental global route: the nets that lost their wires
# take the global route's estimate, every other net the sign-off extraction.
# estimate_parasitics replaces all parasitics, so the extraction is read after
# it, without the edited nets.
proc eco_global_route_parasitics {} {
    set names [open $::env(RESULTS_DIR)/eco_edited_nets.txt w]
    puts $names [join [dict keys $::eco_edited] \n]
    close $names
    estimate_parasitics -global_routing
    dict for {corner spef} $::eco_spef {
        exec python3 $::env(WEQ_FLOW_DIR)/spef_drop_nets.py $spef \
            $::env(RESULTS_DIR)/eco_edited_nets.txt $::env(RESULTS_DIR)/eco_kept_$corner.spef >@ stdout
        read_spef -corner $corner $::env(RESULTS_DIR)/eco_kept_$corner.spef
        file delete $::env(RESULTS_DIR)/eco_kept_$corner.spef
    }
}

eco_legalize_and_route eco_congestion_final.rpt
eco_global_route_parasitics
eco_report "after incremental global route"

# ------------------------------------------------------------------------------
# 9. Repair rounds on the incremental global route (WEQ_ECO_GRT_ROUNDS, none
#    when 0). The repairs above see each edited net by its placement estimate,
#    but the incremental global route of the routed die detours such nets: in
#    run r21 the net from _440433_ to its repair buffer, 336 um apart, took
#    guides over 630 um in x and 328 fF, a 4.19 ns slew and the worst setup
#    path (-2.15 ns) by the sign-off command. Each round repairs on the
#    global route's estimate of the edited nets and routes what it changed.
# ------------------------------------------------------------------------------

# Each round routes again only the nets that it changes, and holds every cell
# that it does not change: run r21g's round routed all 8,793 nets edited
# since the start a second time, and detoured a clock net of u_out over
# 1.1 mm (eco_detour_report). As in the flow's own global route stage, the
# electrical repair's buffers are routed and estimated before the timing
# repair reads them: run r22's first round, with both repairs on one
# estimate, stopped the tool (signal 11) in the setup repair just after a
# missing route to a new buffer's pin (EST-0026). With the round's nets
# alone routed again, its setup repair then stopped on a buffer removal
# (GRT-0013: a net not present in the global router's structures, which hold
# only the nets of the incremental routes), so the rounds are off by default
# (WEQ_ECO_GRT_ROUNDS 0) since run r22, and their setup repair removes no
# buffer (-skip_buffer_removal).
proc eco_round_step {round step} {
    global_route -start_incremental
    eco_legalize_and_route eco_congestion_round_${round}_${step}.rpt
    eco_global_route_parasitics
    set ::eco_touched [dict create]
    eco_snapshot
}
for {set round 1} {$round <= $::env(WEQ_ECO_GRT_ROUNDS)} {incr round} {
    set ::eco_touched [dict create]
    eco_snapshot
    repair_design -slew_margin 20 -cap_margin 20 -verbose
    eco_round_step $round design
    repair_timing -setup -setup_margin 0 -max_iterations $::env(WEQ_ECO_SETUP_ITERATIONS) -repair_tns 10 \
        -skip_buffer_removal -verbose
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    eco_report "global route round $round repaired"
    eco_round_step $round timing
    eco_report "after global route round $round"
}

# ------------------------------------------------------------------------------
# Chain list of the edited database, traced from each scan input
# ------------------------------------------------------------------------------

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$::eco_block findBTerm "scan_in\[$chain\]"] getNet]
    set count 0
    while {1} {
        set loads [eco_scan_loads $net]
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        puts $chain_file "$chain [$inst getName]"
        incr count
        set net [[$inst findITerm Q] getNet]
    }
    puts "ECO scan: chain $chain traced through $count cells"
}
close $chain_file

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
