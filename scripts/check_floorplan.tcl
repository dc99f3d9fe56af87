# ==============================================================================
# check_floorplan.tcl  Placed design against the floorplan and scan targets
# ==============================================================================

source $::env(WEQ_FLOW_DIR)/setup.tcl
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set die  [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc report {ok message} {
    if {$ok} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr ::failures
    }
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc area {box} {
    return [expr {[microns [$box dx]] * [microns [$box dy]]}]
}

# ------------------------------------------------------------------------------
# Core size and utilization
# ------------------------------------------------------------------------------

set target_utilization $::env(WEQ_CORE_UTILIZATION)
set target_aspect      $::env(WEQ_CORE_ASPECT)

# The starting utilization counts the design's own cells: buffers that
# synthesis, placement and repair insert are left out, as when the core was
# sized. The total, with them, must leave room for the tree and routing.
set design_area 0.0
set total_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    set master_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set total_area [expr {$total_area + $master_area}]
    if {![regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        set design_area [expr {$design_area + $master_area}]
    }
}
set utilization [expr {$design_area / [area $core]}]
set total_utilization [expr {$total_area / [area $core]}]
report [expr {abs($utilization - $target_utilization) <= 0.03}] \
    [format "starting utilization %.1f%%, target %.0f%% within 3 points" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
report [expr {$total_utilization <= 0.70}] \
    [format "utilization with buffers %.1f%%, at most 70%%" [expr {100 * $total_utilization}]]

set aspect [expr {double([$core dx]) / [$core dy]}]
report [expr {abs($aspect - $target_aspect) <= 0.05}] [format "core %.0f x %.0f um, aspect %.2f, target %.2f" \
    [microns [$core dx]] [microns [$core dy]] $aspect $target_aspect]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x_dbu [ord::microns_to_dbu $halo_x]
set halo_y_dbu [ord::microns_to_dbu $halo_y]
set macros [sram_instances]
report [expr {[dict size $macros] == 7}] "[dict size $macros] SRAMs of 7"

# Soft blockages, for the pin edge channels
set soft_blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft_blockages [$blockage getBBox]
    }
}

dict for {name inst} $macros {
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    report [expr {$orientation in {R0 MX}}] "$name orientation $orientation, R0 or MX"
    report [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name placement [$inst getPlacementStatus], fixed"
    report [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
        "$name inside the core"

    # Halo: no row within it
    set keep_out [odb::Rect x [expr {[$box xMin] - $halo_x_dbu + 1}] [expr {[$box yMin] - $halo_y_dbu + 1}] \
        [expr {[$box xMax] + $halo_x_dbu - 1}] [expr {[$box yMax] + $halo_y_dbu - 1}]]
    set rows_inside 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [expr {[$box xMax] + $halo_x_dbu - 1}] && [$row_box xMax] > [expr {[$box xMin] - $halo_x_dbu + 1}] &&
            [$row_box yMin] < [expr {[$box yMax] + $halo_y_dbu - 1}] && [$row_box yMax] > [expr {[$box yMin] - $halo_y_dbu + 1}]} {
            incr rows_inside
        }
    }
    report [expr {$rows_inside == 0}] "$name halo of $halo_x um free of rows ($rows_inside rows inside)"

    # Pin edge channel: a soft blockage just beyond the halo on the pin side
    if {$orientation eq "MX"} {
        set probe_y [expr {[$box yMax] + $halo_y_dbu + 1000}]
    } else {
        set probe_y [expr {[$box yMin] - $halo_y_dbu - 1000}]
    }
    set probe_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set covered 0
    foreach blockage_box $soft_blockages {
        if {$probe_x >= [$blockage_box xMin] && $probe_x <= [$blockage_box xMax] &&
            $probe_y >= [$blockage_box yMin] && $probe_y <= [$blockage_box yMax]} {
            set covered 1
        }
    }
    set at_core_edge [expr {$probe_y <= [$core yMin] || $probe_y >= [$core yMax]}]
    report [expr {$covered || $at_core_edge}] "$name soft blockage over its pin edge channel"
}

# No two macros closer than their halos
set names [dict keys $macros]
for {set first 0} {$first < [llength $names]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $names]} {incr second} {
        set a [[dict get $macros [lindex $names $first]] getBBox]
        set b [[dict get $macros [lindex $names $second]] getBBox]
        set overlap [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
        if {$overlap} {
            report 0 "[lindex $names $first] overlaps [lindex $names $second]"
        }
    }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Edge and span of the edge, as fractions, that each group of ports must keep to
set pin_rules {
    {smp_*}                            left   0.30 0.70
    {soft_*}                           right  0.30 0.70
    {ahb_* core_clk hclk core_rst_n hresetn} top 0.35 0.65
    {scan_* test_mode}                 bottom 0.35 0.65
}

proc pin_edge {box die} {
    set distances [list \
        left   [expr {[$box xMin] - [$die xMin]}] \
        right  [expr {[$die xMax] - [$box xMax]}] \
        bottom [expr {[$box yMin] - [$die yMin]}] \
        top    [expr {[$die yMax] - [$box yMax]}]]
    set edge ""
    set nearest ""
    foreach {name distance} $distances {
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set edge $name
        }
    }
    return $edge
}

set ports_checked 0
foreach {patterns edge low high} $pin_rules {
    set misplaced {}
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {!$matched} {
            continue
        }
        incr count
        set bpin [lindex [$bterm getBPins] 0]
        if {$bpin eq "" || [$bpin getPlacementStatus] eq "NONE"} {
            lappend misplaced "$name unplaced"
            continue
        }
        set box [$bpin getBBox]
        if {$edge in {left right}} {
            set position [expr {double(([$box yMin] + [$box yMax]) / 2 - [$die yMin]) / [$die dy]}]
        } else {
            set position [expr {double(([$box xMin] + [$box xMax]) / 2 - [$die xMin]) / [$die dx]}]
        }
        if {[pin_edge $box $die] ne $edge || $position < $low || $position > $high} {
            lappend misplaced [format "%s on %s at %.2f" $name [pin_edge $box $die] $position]
        }
    }
    incr ports_checked $count
    report [expr {$count > 0 && [llength $misplaced] == 0}] \
        "$count ports $patterns on the $edge edge between $low and $high[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"
}
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
report [expr {$ports_checked == $signal_ports}] "$ports_checked of $signal_ports signal ports have a side rule"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

report [expr {$::env(MIN_ROUTING_LAYER) in {Metal1 Metal2}}] "lowest signal layer $::env(MIN_ROUTING_LAYER)"
report [expr {$::env(MAX_ROUTING_LAYER) eq "Metal5"}] "highest signal layer $::env(MAX_ROUTING_LAYER), Metal5"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    report [expr {$net ne "NULL" && [llength [$net getSWires]] > 0}] "$net_name has a grid"
}

# Every SRAM supply pin is on its net and crossed by a Metal5 strap of that net
dict for {name inst} $macros {
    foreach {pin net_name} {VDD! VDD VDDARRAY! VDD VSS! VSS} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        set on_net [expr {$net ne "NULL" && [$net getName] eq $net_name}]
        set crossings 0
        if {$on_net} {
            set straps {}
            foreach swire [$net getSWires] {
                foreach wire_box [$swire getWires] {
                    if {![$wire_box isVia] && [[$wire_box getTechLayer] getName] eq "Metal5"} {
                        lappend straps $wire_box
                    }
                }
            }
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer shape
                if {[$layer getName] ne "Metal4"} {
                    continue
                }
                foreach strap $straps {
                    if {[$strap xMin] < [$shape xMax] && [$shape xMin] < [$strap xMax] &&
                        [$strap yMin] < [$shape yMax] && [$shape yMin] < [$strap yMax]} {
                        incr crossings
                        break
                    }
                }
            }
        }
        report [expr {$on_net && $crossings > 0}] "$name $pin on $net_name, crossed by Metal5 straps at $crossings shapes"
    }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

set chain_count 8
set hclk_chain 7
set scan_registers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend scan_registers $inst
    }
}
set stage [string index [file tail $::env(CHECK_ODB)] 0]
set stitched [expr {[llength $scan_registers] > 0 && [[[lindex $scan_registers 0] findITerm SCD] getNet] ne "NULL"}]
report [expr {[llength $scan_registers] > 0}] "[llength $scan_registers] scan registers"

# Chain successors of a net: scan inputs and the lockup latch, through buffers
proc scan_successors {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ($pin eq "D" && [$inst getName] eq "scan_lockup_latch")} {
                lappend found $inst
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master_name]} {
                set output [$inst findITerm X]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}

if {!$stitched} {
    report [expr {$stage < 3}] "scan chains not stitched in a database from stage $stage"
} else {
    set lengths {}
    set visited 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set domains {}
        set length 0
        set last ""
        set ended ""
        set problem ""
        while {$problem eq "" && $ended eq ""} {
            set next [scan_successors $net]
            if {[llength $next] != 1} {
                set problem "[llength $next] successors after [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}]"
                break
            }
            set item [lindex $next 0]
            if {[string match *dbBTerm* $item]} {
                set ended [$item getName]
                break
            }
            if {[$item getName] eq "scan_lockup_latch"} {
                lappend domains lockup
                report [expr {$last ne "" && ![string match *first_stage* [$last getName]]}] \
                    "chain $chain feeds the lockup latch from [expr {$last eq "" ? "scan_in" : [$last getName]}], not a synchronizer's first stage"
            } else {
                set domain [clock_root [$item findITerm CLK]]
                if {[lindex $domains end] ne $domain} {
                    lappend domains $domain
                }
                incr length
            }
            set last $item
            set net [[$item findITerm Q] getNet]
            if {$length > [llength $scan_registers] + 1} {
                set problem "loop"
            }
        }
        report [expr {$problem eq "" && $ended eq "scan_out\[$chain\]"}] "chain $chain: $length registers to $ended $problem"
        set expected [expr {$chain == $hclk_chain ? {hclk lockup core_clk} : {core_clk}}]
        report [expr {$domains eq $expected}] "chain $chain clock order: $domains"
        if {$last ne ""} {
            report [expr {![string match *first_stage* [$last getName]]}] "chain $chain ends on [$last getName], not a synchronizer's first stage"
        }
        lappend lengths $length
        incr visited $length
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    report [expr {$longest - $shortest <= 0.05 * $longest}] "chain lengths $shortest to $longest, within 5%"
    report [expr {$visited == [llength $scan_registers]}] "$visited of [llength $scan_registers] scan registers on a chain"
}

# ------------------------------------------------------------------------------

puts "check_floorplan: $failures failed"
if {$failures} {
    exit 1
}
