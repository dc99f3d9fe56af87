# ==============================================================================
# eco.tcl  Timing, clock, scan and antenna ECO on the routed base database
# ==============================================================================
# Run by 'make eco' (FLOW_VARIANT eco). Reads 6_final.odb and 6_final.spef of
# the base variant, makes the edits below, repairs, routes the touched nets
# again, fills, and writes 5_4_eco.odb of the eco variant. flow/eco_antenna.tcl
# then repairs the antenna rule on the new wires and writes 6_1_fill.odb, from
# which the flow's own final report and GDS stages continue.
#
# Edits, each from a sign-off report of run r10:
#   1. clock gate drive buffers that placement left far from their gate are
#      moved beside it: u_traceback's gate drove 377 fF through a 355 um wire
#      (1.69 ns), which made its registers 2.4 ns late and failed hold
#   2. clock buffers with more than eight loads get a sibling buffer that
#      takes half of them (the kit's fanout limit of 8)
#   3. clock sinks whose clock slew is high get a buffer of their own
#   4. chain 7 of the scan chains no longer feeds its lockup latch from a
#      synchronizer's first stage
#   5. nets over the antenna rule get diodes
#   6. repair_design for slew, capacitance and fanout, a bounded setup
#      repair, then hold repair

source $::env(SCRIPTS_DIR)/load.tcl
set eco_results $::env(RESULTS_DIR)
set ::env(RESULTS_DIR) $::env(WEQ_ECO_SOURCE)
load_design 6_final.odb 6_final.sdc
set ::env(RESULTS_DIR) $eco_results
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

set ::eco_block  [ord::get_db_block]
set ::eco_dbu    [$::eco_block getDbUnitsPerMicron]
set ::eco_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set ::eco_touched [dict create]

proc eco_touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::eco_touched [$net getName] 1
    }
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

# ------------------------------------------------------------------------------
# Parasitics: the base run's extraction at both corners. The slow corner's
# capacitance in sign-off is 12% above this extraction, which the repair
# margins below allow for. Nets that the edits change get the placement
# estimate instead (below), since the extraction no longer fits their pins.
# ------------------------------------------------------------------------------

read_spef -corner slow $::env(WEQ_ECO_SOURCE)/6_final.spef
read_spef -corner fast $::env(WEQ_ECO_SOURCE)/6_final.spef
eco_report "before"

# Locations and masters before the edits, to find what moved
set ::eco_before [dict create]
foreach inst [$::eco_block getInsts] {
    dict set ::eco_before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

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
    # Half the loads, the half furthest along the wider side of their box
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
    set half [expr {[llength $loads] / 2}]
    set moved [lmap entry [lrange $keyed $half end] { lindex $entry 1 }]
    eco_split $inst $moved eco_clock_split_$split_count
    puts "ECO clock: [$inst getName] had [llength $loads] loads; [llength $moved] moved to eco_clock_split_$split_count"
    incr split_count
}

# ------------------------------------------------------------------------------
# 3. Clock sinks with a slow clock edge get a buffer of their own, fed from
#    their leaf buffer's input
# ------------------------------------------------------------------------------

set slew_limit $::env(WEQ_ECO_CLOCK_SLEW)
set slew_count 0
foreach pin [all_registers -clock_pins] {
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
puts $names [join [dict keys $::eco_touched] \n]
close $names
exec python3 $::env(WEQ_FLOW_DIR)/spef_drop_nets.py $::env(WEQ_ECO_SOURCE)/6_final.spef \
    $::env(RESULTS_DIR)/eco_edited_nets.txt $::env(RESULTS_DIR)/eco_kept.spef >@ stdout
estimate_parasitics -placement
read_spef -corner slow $::env(RESULTS_DIR)/eco_kept.spef
read_spef -corner fast $::env(RESULTS_DIR)/eco_kept.spef
file delete $::env(RESULTS_DIR)/eco_kept.spef
eco_report "after clock and scan edits"

repair_design -slew_margin 20 -cap_margin 20 -verbose
eco_report "after repair_design"

# Setup repair is bounded: the trellis loop misses by more than sizing can
# recover (run r12), and the aim here is the paths that the edits moved
repair_timing -setup -setup_margin 0 -max_iterations $::env(WEQ_ECO_SETUP_ITERATIONS) -repair_tns 10 -verbose
eco_report "after setup repair"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
eco_report "after hold repair"

# New, moved and resized cells are legalized with every other cell held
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

# ------------------------------------------------------------------------------
# Detailed routing of what changed
# ------------------------------------------------------------------------------

check_placement -verbose

# Nets of every cell that is new, resized or moved, and every net edited above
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

# Each touched net is connected again inside the incremental global route, so
# that it gets fresh guides whichever step edited it, and loses its old wires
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
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_final.rpt
write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb

set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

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

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
