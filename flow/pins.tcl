# ==============================================================================
# pins.tcl  Pin sides and windows by interface
# ==============================================================================

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set centre_x [expr {$die_width / 2.0}]
set centre_y [expr {$die_height / 2.0}]

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

# Window of the given width centred on an edge position
proc window {edge centre width} {
    return "$edge:[expr {$centre - $width / 2.0}]-[expr {$centre + $width / 2.0}]"
}

# Samples enter on the west edge, at the height of the intake
set_io_pin_constraint -region [window left $centre_y 240] -pin_names [ports_matching {smp_*}]

# Soft bits leave on the east edge, at the height of the output stage
set_io_pin_constraint -region [window right $centre_y 240] -pin_names [ports_matching {soft_*}]

# Clock roots at the centre of the north edge, resets beside them
set_io_pin_constraint -region [window top $centre_x 12] -pin_names {core_clk}
set_io_pin_constraint -region [window top [expr {$centre_x - 20}] 12] -pin_names {hclk hresetn}
set_io_pin_constraint -region [window top [expr {$centre_x + 20}] 12] -pin_names {core_rst_n}

# AHB-Lite around the clocks, above the registers and the bridge
set ahb_ports [ports_matching {ahb_*}]
set ahb_half [expr {([llength $ahb_ports] + 1) / 2}]
set_io_pin_constraint -region "top:[expr {$centre_x - 150}]-[expr {$centre_x - 30}]" -pin_names [lrange $ahb_ports 0 [expr {$ahb_half - 1}]]
set_io_pin_constraint -region "top:[expr {$centre_x + 30}]-[expr {$centre_x + 150}]" -pin_names [lrange $ahb_ports $ahb_half end]

# Scan at the centre of the south edge
set_io_pin_constraint -region [window bottom $centre_x 120] -pin_names [ports_matching {scan_* test_mode}]
