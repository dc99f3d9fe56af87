# ==============================================================================
# pdn.tcl  Power grid with SRAM macro grids
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDPE$}
add_global_connection -net VDD -pin_pattern {^VDDCE$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSSE$}

# The SRAM array supply runs from the core supply
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The block's supply pins are its TopMetal2 straps. Metal5 carries straps over
# the SRAMs only: over the logic a Metal5 strap sits in the path of the rails'
# stacked vias up to TopMetal1, and the rails beside it were left unconnected.
set strap_pitch 75.6
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2

add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0  -pitch $strap_pitch -offset 13.6
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0  -pitch $strap_pitch -offset 13.6

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# SRAM grids
# ------------------------------------------------------------------------------

# Each SRAM brings its supplies up on Metal4: VDD! in a band along the pin
# edge, VDDARRAY! over the array and VSS! over the whole height. Metal5 straps
# cross them at most 30 um apart, with one VDD strap at the middle of the VDD!
# band, so that every band is crossed whatever the orientation.
set sram_strap_width 2.2
set sram_strap_pitch 30.0

# Vertical extent, in the die, of a macro's supply shapes that stop short of its full height
proc supply_band {inst pin_name} {
    set master [$inst getMaster]
    set height [$master getHeight]
    set box [$inst getBBox]
    set low ""
    set high ""
    foreach mpin [[$master findMTerm $pin_name] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] ne "Metal4" || [$shape getDY] >= $height} {
                continue
            }
            if {[$inst getOrient] eq "MX"} {
                set y0 [expr {[$box yMax] - [$shape yMax]}]
                set y1 [expr {[$box yMax] - [$shape yMin]}]
            } else {
                set y0 [expr {[$box yMin] + [$shape yMin]}]
                set y1 [expr {[$box yMin] + [$shape yMax]}]
            }
            set low  [expr {$low  eq "" ? $y0 : min($low, $y0)}]
            set high [expr {$high eq "" ? $y1 : max($high, $y1)}]
        }
    }
    return [list $low $high]
}

foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    lassign [supply_band $inst VDD!] band_low band_high
    set band_middle [ord::dbu_to_microns [expr {($band_low + $band_high) / 2}]]
    set macro_low [ord::dbu_to_microns [[$inst getBBox] yMin]]
    set offset [expr {fmod($band_middle - $macro_low - $sram_strap_width / 2.0, $sram_strap_pitch)}]
    set offset [expr {round($offset / 0.01) * 0.01}]

    define_pdn_grid -name "sram_$name" -macro -instances "^[string map {. {\.}} $name]\$" -halo {2 2} -voltage_domains CORE
    add_pdn_stripe -grid "sram_$name" -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $offset
    add_pdn_connect -grid "sram_$name" -layers {Metal4 Metal5}
    add_pdn_connect -grid "sram_$name" -layers {Metal5 TopMetal1}
}
