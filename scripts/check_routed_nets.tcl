# ==============================================================================
# check_routed_nets.tcl  Every net with pins to join has wires
# ==============================================================================
# Run by 'make check-routed-nets CHECK_ODB=...' on a routed database. Fails
# on each signal or clock net with two pins or more and no wire, and on a
# database without any wire. Seen to fail on run r22's ECO database
# (net114619, run r22's record, section 7).

source [file join [file dirname [info script]] .. flow routed_nets.tcl]
if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
    puts "FAIL  no database to read (CHECK_ODB)"
    exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set wired 0
set joined 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr wired
    }
}
if {$wired == 0} {
    puts "FAIL  [file tail $::env(CHECK_ODB)] has no routed wire"
    exit 1
}
set unrouted [weq_unrouted_nets $block wire]
foreach name $unrouted {
    set net [$block findNet $name]
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    puts "FAIL  $name has no wire: [join $pins {, }]"
}
puts "check_routed_nets: $wired nets with wires, [llength $unrouted] nets with pins to join and no wire"
exit [expr {[llength $unrouted] > 0}]
