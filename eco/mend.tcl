# ==============================================================================
# mend.tcl  Functional ECO of the RTL mends on a routed database
# ==============================================================================
# Run by 'make eco-mend' on the routed 128 MHz database (WEQ_ECO_SOURCE),
# with the cones that eco/mend_patch.py wrote from the synthesized netlist of
# the present RTL (WEQ_MEND_PATCH). Writes 5_4_round_grt.odb of its variant,
# which eco/round_route.tcl routes in detail as it does a timing round's.

source $::env(SCRIPTS_DIR)/load.tcl
set mend_results $::env(RESULTS_DIR)
set ::env(RESULTS_DIR) $::env(WEQ_ECO_SOURCE)
load_design 6_final.odb 6_final.sdc
set ::env(RESULTS_DIR) $mend_results
source $::env(FASTROUTE_TCL)
source $::env(WEQ_FLOW_DIR)/routed_nets.tcl
# Less capacity held back in the incremental global route, as in eco/round.tcl
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

set ::clock_tree_built 1
source $::env(WEQ_SDC)
set_propagated_clock [all_clocks]

# The sign-off extraction of the start database at both corners
read_spef -corner slow $::env(WEQ_ECO_SPEF_SLOW)
read_spef -corner fast $::env(WEQ_ECO_SPEF_FAST)

remove_fillers
global_route -start_incremental

# Locations and masters before the edit, fill cells aside
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# New registers take their scan equivalents, as in flow/scan_replace.tcl
set ::mend_scan_masters {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
source $::env(WEQ_FLOW_DIR)/../eco/mend_edit.tcl

# Scan chains under the registers' new names
set file [open $::env(RESULTS_DIR)/scan_chains.txt]
set chains [read $file]
close $file
foreach {old new} $::mend_renamed {
    set escaped [list [string map {[ \\[ ] \\]} $old] [string map {[ \\[ ] \\]} $new]]
    if {[string first [lindex $escaped 0] $chains] < 0} {
        error "ECO mend: $old is in no scan chain"
    }
    set chains [string map $escaped $chains]
}

# Each new register joins its peer's chain just ahead of the peer: it takes
# the peer's scan input and enable, and its output becomes the peer's scan
# input. The peer shares its clock net, so the pair needs no lockup latch.
foreach register $::mend_registers {
    lassign $register name master peer
    set inst [mend_inst $name]
    set peer_inst [mend_inst $peer]
    set peer_scd [$peer_inst findITerm SCD]
    set peer_sce [$peer_inst findITerm SCE]
    if {$peer_scd eq "NULL" || [$peer_scd getNet] eq "NULL" || [$peer_sce getNet] eq "NULL"} {
        error "ECO mend: peer $peer of $name is on no scan chain"
    }
    if {[[$inst findITerm CLK] getNet] ne [[$peer_inst findITerm CLK] getNet]} {
        error "ECO mend: $name and its peer $peer have different clock nets"
    }
    set scan_input [$peer_scd getNet]
    set output [[$inst findITerm Q] getNet]
    $peer_scd disconnect
    [$inst findITerm SCD] connect $scan_input
    [$inst findITerm SCE] connect [$peer_sce getNet]
    $peer_scd connect $output
    foreach net [list $scan_input [$peer_sce getNet] $output] {
        dict set ::mend_touched [$net getName] 1
    }
    # Lines are "CHAIN NAME", with the brackets in NAME escaped
    set lines [split [string trimright $chains \n] \n]
    set escaped [string map {[ \\[ ] \\]} $peer]
    set index -1
    for {set line 0} {$line < [llength $lines]} {incr line} {
        set text [lindex $lines $line]
        if {[string range $text [expr {[string first " " $text] + 1}] end] eq $escaped} {
            set index $line
        }
    }
    if {$index < 0} {
        error "ECO mend: $peer is in no scan chain"
    }
    set chain [lindex [lindex $lines $index] 0]
    set lines [linsert $lines $index "$chain [string map {[ \\[ ] \\]} $name]"]
    set chains "[join $lines \n]\n"
    puts "ECO mend: $name on scan chain $chain ahead of $peer"
}
set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts -nonewline $file $chains
close $file

# ------------------------------------------------------------------------------
# Placement: each new cell beside the register pin whose cone holds it, then
# legalized with every other cell held
# ------------------------------------------------------------------------------

# Placed at the mean of the pins that it joins, the cone of
# u_regs.reg_rdata[0] stretched from the trellis to u_regs, and its chain of
# small gates drove one long wire after another (-2.3 ns of setup slack after
# repair_design). Beside the register, each far leaf takes one long wire,
# which repair_design buffers.
set new_names [dict create]
foreach inst $::mend_new {
    dict set new_names [$inst getName] 1
}
set position [dict create]
foreach target $::mend_targets {
    lassign $target name pin
    set inst [mend_inst $name]
    set work [list [[$inst findITerm $pin] getNet]]
    while {[llength $work]} {
        set net [lindex $work end]
        set work [lrange $work 0 end-1]
        foreach iterm [$net getITerms] {
            set driver [$iterm getInst]
            if {![$iterm isOutputSignal] || ![dict exists $new_names [$driver getName]]
                || [dict exists $position [$driver getName]]} {
                continue
            }
            dict set position [$driver getName] [$inst getLocation]
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend work [$input getNet]
                }
            }
        }
    }
}
foreach inst $::mend_new {
    if {![dict exists $position [$inst getName]]} {
        error "ECO mend: [$inst getName] feeds no changed pin"
    }
    $inst setLocation {*}[dict get $position [$inst getName]]
    $inst setPlacementStatus PLACED
}

foreach inst [$::mend_block getInsts] {
    if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$::mend_block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Repair of the new cones on the extraction
# ------------------------------------------------------------------------------

# The new cells are placed where the pins they join lie, which can be far
# apart: copied at the synthesized drive strengths, the cone of
# u_regs.reg_rdata[0] first read -7.3 ns of setup slack. Its nets get
# global routes, then the placement estimate with the start database's
# extraction read again over every other net, as in eco/round.tcl, and
# repair_design buffers and sizes them.
proc mend_touch_new {} {
    foreach inst $::mend_new {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set ::mend_touched [$net getName] 1
            }
        }
    }
}

proc mend_reroute {names} {
    set touched {}
    foreach name $names {
        set net [$::mend_block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        lappend touched $name
        set iterm [lindex [$net getITerms] 0]
        if {$iterm ne ""} {
            $iterm disconnect
            $iterm connect $net
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return $touched
}

proc mend_report {title} {
    puts "== $title"
    foreach target $::mend_targets {
        lassign $target name pin
        set sta_pin [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/$pin"]
        if {[llength $sta_pin]} {
            report_checks -path_delay max -to $sta_pin -format full -digits 3
        }
    }
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 1
}

mend_touch_new
set touched [mend_reroute [dict keys $::mend_touched]]
global_route -end_incremental
foreach {old new} [weq_route_unguided $::mend_block $touched] {
    dict unset ::mend_touched $old
    dict set ::mend_touched $new 1
}
global_route -start_incremental

set names [open $::env(RESULTS_DIR)/mend_edited_nets.txt w]
puts $names [join [dict keys $::mend_touched] \n]
close $names
foreach corner {slow fast} spef [list $::env(WEQ_ECO_SPEF_SLOW) $::env(WEQ_ECO_SPEF_FAST)] {
    exec python3 $::env(WEQ_FLOW_DIR)/spef_drop_nets.py $spef $::env(RESULTS_DIR)/mend_edited_nets.txt \
        $::env(RESULTS_DIR)/mend_kept_$corner.spef >@ stdout
}
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/mend_kept_$corner.spef
    file delete $::env(RESULTS_DIR)/mend_kept_$corner.spef
}
mend_report "after the edit"

repair_design -slew_margin 15 -cap_margin 15 -verbose
mend_report "after repair_design"

# Setup repair only if a changed pin still misses; its worst endpoint comes
# first, so a few iterations reach it before the trellis recursion's
set missed 0
foreach target $::mend_targets {
    lassign $target name pin
    set sta_pin [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/$pin"]
    if {[llength $sta_pin] && ([catch {get_property $sta_pin slack_max} slack] || $slack < 0)} {
        incr missed
    }
}
if {$missed} {
    repair_timing -setup -setup_margin 0 -repair_tns 0 -max_iterations 30 -skip_buffer_removal \
        -max_buffer_percent 0.1 -verbose
    mend_report "after setup repair"
}

# New and resized cells are legalized with every other cell held
foreach inst [$::mend_block getInsts] {
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$::mend_block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Routing of what changed
# ------------------------------------------------------------------------------

set added 0
set changed 0
foreach inst [$::mend_block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] ne $now} {
        incr changed
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set ::mend_touched [$net getName] 1
        }
    }
}
puts "ECO mend: $added cells added, $changed resized or moved, [llength [dict keys $before]] at the start"

set touched [mend_reroute [dict keys $::mend_touched]]
puts "ECO mend: [llength $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/mend_congestion.rpt
set renamed [weq_route_unguided $::mend_block $touched]
set routed {}
foreach name $touched {
    lappend routed [expr {[dict exists $renamed $name] ? [dict get $renamed $name] : $name}]
}
weq_detour_report $::mend_block $routed $::env(REPORTS_DIR)/mend_detours.rpt
foreach name $routed {
    set net [$::mend_block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

write_db $::env(RESULTS_DIR)/5_4_round_grt.odb
