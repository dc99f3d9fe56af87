# ==============================================================================
# setup.tcl  Procedures shared by the flow scripts and checks
# ==============================================================================

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set upstream [[$driver getInst] findITerm CLK]
        if {$upstream eq "NULL"} {
            set upstream [[$driver getInst] findITerm A]
        }
        if {$upstream eq "NULL"} {
            return ""
        }
        set net [$upstream getNet]
    }
    return ""
}

# Every SRAM instance by the name of its wrapper (u_burst_ram_0.u_macro)
proc sram_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set found [lindex [split [$inst getName] .] 0] $inst
        }
    }
    return $found
}
