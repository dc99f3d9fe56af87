# ==============================================================================
# scan_stitch.tcl  Eight scan chains stitched by placement
# ==============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set hclk_chain 7

source $::env(WEQ_FLOW_DIR)/setup.tcl

# Net on an output pin, created when the pin drives nothing yet
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Places a new cell on top of an existing one; detailed placement legalizes it
proc place_beside {inst neighbour} {
    lassign [$neighbour getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Registers by clock domain
# ------------------------------------------------------------------------------

set core_registers {}
set hclk_registers {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    switch -- $root {
        core_clk { lappend core_registers $inst }
        hclk     { lappend hclk_registers $inst }
        default  { utl::error FLW 920 "[$inst getName]: clock does not trace to core_clk or hclk" }
    }
}

set total [expr {[llength $core_registers] + [llength $hclk_registers]}]
set base_length [expr {$total / $chain_count}]
set longer_chains [expr {$total % $chain_count}]
if {[llength $hclk_registers] > $base_length} {
    utl::error FLW 921 "[llength $hclk_registers] hclk registers do not fit one chain of $base_length"
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

# core_clk registers follow a serpentine through sixteen vertical strips, up
# one strip and down the next, so that each chain covers about two strips and
# starts and ends near the scan pins on the south edge.
set core [$block getCoreArea]
set strip_count [expr {2 * $chain_count}]
set strip_width [expr {double([$core dx]) / $strip_count}]
set keyed {}
foreach inst $core_registers {
    lassign [$inst getLocation] x y
    set strip [expr {min($strip_count - 1, int(($x - [$core xMin]) / $strip_width))}]
    set height [expr {$strip % 2 ? [$core yMax] - $y : $y - [$core yMin]}]
    lappend keyed [list [expr {$strip * 100000000 + $height}] $inst]
}
set core_order {}
foreach entry [lsort -integer -index 0 $keyed] {
    lappend core_order [lindex $entry 1]
}

# Moves the last register that is not a synchronizer's first stage to the end
proc end_off_first_stage {members} {
    set last [expr {[llength $members] - 1}]
    set position $last
    while {$position > 0 && [string match *first_stage* [[lindex $members $position] getName]]} {
        incr position -1
    }
    if {$position == $last} {
        return $members
    }
    set moved [lindex $members $position]
    return [concat [lrange $members 0 [expr {$position - 1}]] [lrange $members [expr {$position + 1}] end] [list $moved]]
}

# hclk registers by nearest neighbour from the scan input of their chain
set scan_in_box [[lindex [[$block findBTerm "scan_in\[$hclk_chain\]"] getBPins] 0] getBBox]
set here [list [$scan_in_box xMin] [$scan_in_box yMin]]
set remaining $hclk_registers
set hclk_order {}
while {[llength $remaining]} {
    set best_index 0
    set best_distance ""
    set index 0
    foreach inst $remaining {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best_distance $distance
            set best_index $index
        }
        incr index
    }
    set inst [lindex $remaining $best_index]
    lappend hclk_order $inst
    set here [$inst getLocation]
    set remaining [lreplace $remaining $best_index $best_index]
}

# The last hclk register feeds the lockup latch, which the crossing check
# counts as a second load of a first stage
set hclk_order [end_off_first_stage $hclk_order]

# ------------------------------------------------------------------------------
# Cut into chains of equal length
# ------------------------------------------------------------------------------

set chains {}
set next 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$base_length + ($chain < $longer_chains ? 1 : 0)}]
    if {$chain == $hclk_chain} {
        set length [expr {$length - [llength $hclk_registers]}]
    }
    dict set chains $chain [lrange $core_order $next [expr {$next + $length - 1}]]
    incr next $length
}
if {$next != [llength $core_order]} {
    utl::error FLW 922 "chain cut left [expr {[llength $core_order] - $next}] registers over"
}

# A chain that ends on a synchronizer's first stage would feed a scan output
# straight from a metastable register: move such a register one place back.
dict for {chain members} $chains {
    dict set chains $chain [end_off_first_stage $members]
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

proc stitch {members} {
    set previous [lindex $members 0]
    foreach inst [lrange $members 1 end] {
        [$inst findITerm SCD] connect [output_net $previous Q]
        set previous $inst
    }
}

# Scan outputs are tied low in the RTL: take the tie off each one first
proc free_output {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $bterm disconnect
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                lappend ties [$iterm getInst]
            }
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}

set tie_high [$db findMaster sg13g2_tiehi]
set lockup_master [$db findMaster sg13g2_dllrq_1]

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {chain members} $chains {
    if {$chain == $hclk_chain} {
        set last_hclk [lindex $hclk_order end]

        # Lockup latch, open while hclk is low, between the hclk and core_clk halves
        set latch [odb::dbInst_create $block $lockup_master scan_lockup_latch]
        set tie [odb::dbInst_create $block $tie_high scan_lockup_tie]
        place_beside $latch $last_hclk
        place_beside $tie $last_hclk
        [$latch findITerm D] connect [output_net $last_hclk Q]
        [$latch findITerm GATE_N] connect [[$last_hclk findITerm CLK] getNet]
        [$latch findITerm RESET_B] connect [output_net $tie L_HI]
        [[lindex $members 0] findITerm SCD] connect [output_net $latch Q]

        stitch $hclk_order
        stitch $members
        set first [lindex $hclk_order 0]
        set all [concat $hclk_order [list $latch] $members]
    } else {
        stitch $members
        set first [lindex $members 0]
        set all $members
    }
    set last [lindex $members end]

    [$first findITerm SCD] connect [port_net "scan_in\[$chain\]"]
    free_output "scan_out\[$chain\]"
    [$block findBTerm "scan_out\[$chain\]"] connect [output_net $last Q]

    puts [format "Scan chain %d: %5d registers, %s to %s" $chain [expr {[llength $all] - ($chain == $hclk_chain)}] [$first getName] [$last getName]]
    foreach inst $all {
        puts $chain_file "$chain [$inst getName]"
    }
}
close $chain_file
