# ==============================================================================
# mend_edit.tcl  Netlist edits of the functional ECO
# ==============================================================================
# Sourced by eco/mend.tcl on the routed database and by eco/mend_netlist.tcl
# on the synthesized netlist, so that both take the same edit.

set ::mend_block [ord::get_db_block]
set ::mend_db [ord::get_db]
source $::env(WEQ_MEND_PATCH)
if {![info exists ::mend_registers]} {
    error "ECO mend: $::env(WEQ_MEND_PATCH) lists no new registers (::mend_registers)"
}
puts "ECO mend: [llength $::mend_renames] registers renamed, [llength $::mend_registers] new registers, [llength $::mend_cells] new cells, [llength $::mend_targets] pins to connect anew"

# ------------------------------------------------------------------------------
# Net lookup
# ------------------------------------------------------------------------------

set ::mend_nets [dict create]
set ::mend_touched [dict create]
set ::mend_ties 0

proc mend_inst {name} {
    # The database keeps brackets in instance names escaped
    set inst [$::mend_block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        set inst [$::mend_block findInst $name]
    }
    if {$inst eq "NULL"} {
        error "ECO mend: no instance $name"
    }
    return $inst
}

proc mend_net {spec} {
    lassign $spec kind name pin
    switch -- $kind {
        net {
            if {![dict exists $::mend_nets $name]} {
                dict set ::mend_nets $name [odb::dbNet_create $::mend_block $name]
            }
            set net [dict get $::mend_nets $name]
        }
        pin {
            set iterm [[mend_inst $name] findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "ECO mend: no net on $name/$pin"
            }
            set net [$iterm getNet]
        }
        dbnet {
            set net [$::mend_block findNet $name]
            if {$net eq "NULL"} {
                set net [$::mend_block findNet [string map {[ \\[ ] \\]} $name]]
            }
            if {$net eq "NULL"} {
                error "ECO mend: no net $name in the database"
            }
        }
        port {
            # Logic reads an input port behind its port buffer
            set bterm [$::mend_block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "ECO mend: no port $name"
            }
            set net [$bterm getNet]
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
                    set net [[[$iterm getInst] findITerm X] getNet]
                    break
                }
            }
        }
        const {
            set master [expr {$name ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set tie [odb::dbInst_create $::mend_block [$::mend_db findMaster $master] mend_tie_$::mend_ties]
            set net [odb::dbNet_create $::mend_block mend_tie_net_$::mend_ties]
            incr ::mend_ties
            [$tie findITerm [expr {$name ? "L_HI" : "L_LO"}]] connect $net
            lappend ::mend_new $tie
        }
        default {
            error "ECO mend: unknown connection $spec"
        }
    }
    dict set ::mend_touched [$net getName] 1
    return $net
}

# ------------------------------------------------------------------------------
# Registers named as in the synthesized netlist of the present RTL
# ------------------------------------------------------------------------------

set ::mend_renamed {}
foreach rename $::mend_renames {
    lassign $rename old new
    set inst [mend_inst $old]
    $inst rename [string map {[ \\[ ] \\]} $new]
    lappend ::mend_renamed $old $new
    puts "ECO mend: $old is now $new"
}

# ------------------------------------------------------------------------------
# New cells and the changed pins
# ------------------------------------------------------------------------------

set ::mend_new {}

# New registers come first, with a net of their own on each output, so that
# the new cells can read them; their inputs are joined once the cells exist.
# The routed database takes each one's scan equivalent (::mend_scan_masters,
# set by eco/mend.tcl), which eco/mend.tcl puts on a chain.
foreach register $::mend_registers {
    lassign $register name master peer pins
    if {[info exists ::mend_scan_masters]} {
        if {![dict exists $::mend_scan_masters $master]} {
            error "ECO mend: $master of $name has no scan equivalent"
        }
        set master [dict get $::mend_scan_masters $master]
    }
    set inst [odb::dbInst_create $::mend_block [$::mend_db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "ECO mend: $name of $master not created"
    }
    lappend ::mend_new $inst
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
            set net_name "[regsub {\$.*$} $name {}]_[$mterm getName]"
            if {[$::mend_block findNet $net_name] ne "NULL"} {
                error "ECO mend: net $net_name exists already"
            }
            [$inst findITerm [$mterm getName]] connect [odb::dbNet_create $::mend_block $net_name]
            dict set ::mend_touched $net_name 1
        }
    }
    puts "ECO mend: $name ($master) added"
}

foreach cell $::mend_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $::mend_block [$::mend_db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "ECO mend: $name of $master not created"
    }
    lappend ::mend_new $inst
    foreach {pin spec} $pins {
        [$inst findITerm $pin] connect [mend_net $spec]
    }
}

foreach register $::mend_registers {
    lassign $register name master peer pins
    set inst [mend_inst $name]
    foreach {pin spec} $pins {
        [$inst findITerm $pin] connect [mend_net $spec]
    }
}

set old_nets {}
foreach target $::mend_targets {
    lassign $target name pin spec
    set iterm [[mend_inst $name] findITerm $pin]
    set old [$iterm getNet]
    set net [mend_net $spec]
    if {$old ne "NULL"} {
        if {$old eq $net} {
            puts "ECO mend: $name/$pin already on [$net getName]"
            continue
        }
        $iterm disconnect
        lappend old_nets [$old getName]
        dict set ::mend_touched [$old getName] 1
    }
    $iterm connect $net
    puts "ECO mend: $name/$pin from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [$net getName]"
}

# ------------------------------------------------------------------------------
# Dead logic: gates whose outputs no longer drive any load, diodes aside
# ------------------------------------------------------------------------------

proc mend_sequential {master} {
    return [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl|s?lgcp|sighold)} [$master getName]]}]
}

# By name, since a net met twice may have gone in between
set removed 0
set work $old_nets
while {[llength $work]} {
    set name [lindex $work end]
    set work [lrange $work 0 end-1]
    set net [$::mend_block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[llength [$net getBTerms]]} {
        continue
    }
    set driver ""
    set loads 0
    set diodes {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[regexp {^sg13g2_antenna} [$master getName]]} {
            lappend diodes [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || $driver eq "" || [mend_sequential [$driver getMaster]] || [$driver isDoNotTouch]} {
        continue
    }
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal] && ![$input isSpecial]} {
            lappend work [$input getName]
            dict set ::mend_touched [$input getName] 1
        }
    }
    foreach diode $diodes {
        odb::dbInst_destroy $diode
    }
    puts "ECO mend: [$driver getName] ([[$driver getMaster] getName]) drives nothing now, removed"
    odb::dbInst_destroy $driver
    dict unset ::mend_touched $name
    odb::dbNet_destroy $net
    incr removed
}
puts "ECO mend: $removed cells removed"

