# ==============================================================================
# scan_replace.tcl  Scan flop replacement ahead of the power grid
# ==============================================================================

# Every register becomes its scan equivalent under the same name, with the
# same data, clock and reset connections. The masters differ in pin count, so
# each register is rebuilt rather than swapped. The swap is done before the grid is built, because the kit's
# scan_replace crashes on a database that has one. The chains are stitched
# after global placement.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_equivalent {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set replaced 0
set other_sequential {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $scan_equivalent $master_name]} {
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_equivalent $master_name]] $name]
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SCE] connect $scan_enable
        incr replaced
    } elseif {[regexp {^sg13g2_(df|dlh|dll)} $master_name]} {
        lappend other_sequential "[$inst getName] ($master_name)"
    }
}

puts "Scan replacement: $replaced registers"

# A register or latch left out of the chains would be untestable
if {[llength $other_sequential]} {
    utl::error FLW 910 "sequential cells without a scan equivalent: [join [lrange $other_sequential 0 9] {, }]"
}

# Constraints that named a replaced register still point at the destroyed
# instance, and write_sdc would drop those objects from the exceptions. The
# constraints are cleared and read again, by name, on the new registers.
sta::clear_sta
read_sdc $::env(WEQ_SDC)
