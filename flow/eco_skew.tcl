# ==============================================================================
# eco_skew.tcl  Useful skew at registers whose output has slack to give
# ==============================================================================
# Sourced by flow/eco.tcl. On the sign-off extraction of run r18 the trellis
# compare-select registers u_trellis.u_acs.field missed setup at their D by
# up to 1.71 ns while every path from their Q had 2.85 ns to spare, and the
# sample buffer's u_intake.wr_data missed by 1.48 ns with 5.87 ns after it.
# Sizing and buffering cannot recover such a miss on the routed database,
# but a later clock at the register moves the spare time across it.
#
# Each pass gives every register whose D misses setup, and whose Q has more
# than WEQ_ECO_SKEW_Q_SPARE ns of setup slack, one more delay cell
# (sg13g2_dlygate4sd1_1, about 0.2 ns at the slow corner) between its clock
# net and its clock pin, then times again. Registers on a path from or to a
# port are left alone, since the port budgets assume the tree's mean arrival
# there. The hold misses that the later clocks make at the D inputs are left
# to the hold repair that follows.

proc eco_useful_skew {passes q_spare} {
    set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
    # Registers on port paths, traced through the netlist from the data
    # ports (clocks, resets, scan_en and test_mode aside) and back from the
    # outputs
    set registers [dict create]
    # keyed by the database's names, which keep brackets escaped
    foreach reg [all_registers -edge_triggered] {
        dict set registers [[sta::sta_to_db_inst $reg] getName] 1
    }
    set skip_ports {core_clk hclk core_rst_n hresetn scan_en test_mode}
    set port_regs [dict create]
    set seen [dict create]
    set queue {}
    foreach bterm [$::eco_block getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni $skip_ports && [$bterm getNet] ne "NULL"} {
            lappend queue [$bterm getNet]
        }
    }
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[dict exists $registers [$inst getName]]} {
                dict set port_regs [$inst getName] 1
            } elseif {![[$inst getMaster] isBlock]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    set seen [dict create]
    set queue {}
    foreach bterm [$::eco_block getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
            lappend queue [$bterm getNet]
        }
    }
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[dict exists $registers [$inst getName]]} {
                dict set port_regs [$inst getName] 1
            } elseif {![[$inst getMaster] isBlock]} {
                foreach in [$inst getITerms] {
                    if {[$in isInputSignal] && [$in getNet] ne "NULL" && [[$in getNet] getSigType] eq "SIGNAL"} {
                        lappend queue [$in getNet]
                    }
                }
            }
        }
    }
    puts "ECO skew: [dict size $port_regs] registers on port paths are left alone"
    set total 0
    set skewed [dict create]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set chosen {}
        foreach reg [all_registers -edge_triggered] {
            set name [get_full_name $reg]
            set inst [sta::sta_to_db_inst $reg]
            if {[dict exists $port_regs [$inst getName]]} {
                continue
            }
            set d [get_pins -quiet $name/D]
            set q [get_pins -quiet $name/Q]
            set clk [get_pins -quiet $name/CLK]
            if {$d eq "" || $q eq "" || $clk eq ""} {
                continue
            }
            set d_slack [get_property $d slack_max]
            if {$d_slack eq "" || $d_slack > -0.01} {
                continue
            }
            set q_slack [get_property $q slack_max]
            if {$q_slack eq "" || $q_slack < $q_spare} {
                continue
            }
            lappend chosen [list $inst $d_slack $q_slack]
        }
        if {[llength $chosen] == 0} {
            break
        }
        foreach entry $chosen {
            lassign $entry inst d_slack q_slack
            set name [$inst getName]
            set iterm [$inst findITerm CLK]
            set net [$iterm getNet]
            lassign [$iterm getAvgXY] found x y
            set cell_name eco_skew_dly_$total
            set cell [odb::dbInst_create $::eco_block $delay_master $cell_name]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            set output [odb::dbNet_create $::eco_block ${cell_name}_net]
            $output setSigType CLOCK
            [$cell findITerm A] connect $net
            [$cell findITerm X] connect $output
            $iterm disconnect
            $iterm connect $output
            eco_touch $net
            eco_touch $output
            dict incr skewed $name
            incr total
        }
        puts [format "ECO skew: pass %d, %d registers get one more delay cell (D misses by up to %.3f ns)" \
                  $pass [llength $chosen] [tcl::mathfunc::min {*}[lmap entry $chosen { lindex $entry 1 }]]]
        # The new nets are a cell's length: the passes time them without
        # wires, and the parasitics are read again once after the last
        report_worst_slack -max -digits 3
    }
    eco_reload_parasitics
    set groups [dict create]
    dict for {name count} $skewed {
        set group [regsub -all {\\\[[0-9]+\\\]} $name {[*]}]
        dict lappend groups $group $count
    }
    dict for {group counts} $groups {
        puts [format "ECO skew: %-64s %4d registers, %d to %d delay cells" $group [llength $counts] \
                  [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts]]
    }
    puts "ECO skew: $total delay cells on [dict size $skewed] clock pins"
}
