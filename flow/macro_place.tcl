# ==============================================================================
# macro_place.tcl  SRAM placement in a west and an east column
# ==============================================================================

source $::env(WEQ_FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set middle_y [expr {($core_y0 + $core_y1) / 2.0}]

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

set macros [sram_instances]
foreach name {u_burst_ram_0 u_burst_ram_1 u_burst_ram_2 u_surv_ram_0 u_surv_ram_1 u_reorder_ram_0 u_reorder_ram_1} {
    if {![dict exists $macros $name]} {
        utl::error FLW 901 "SRAM $name.u_macro not found"
    }
}
if {[dict size $macros] != 7} {
    utl::error FLW 902 "expected 7 SRAMs, found [dict size $macros]: [dict keys $macros]"
}

proc macro_width {inst} {
    return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
    return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# Places a macro with its lower left corner at (x, y), snapped down to the
# site and row grid of the core. The placer may move it right by less than a
# routing pitch to align its pins with the tracks.
proc place_macro_at {inst x y orientation} {
    set core [[ord::get_db_block] getCoreArea]
    set core_x0 [ord::dbu_to_microns [$core xMin]]
    set core_y0 [ord::dbu_to_microns [$core yMin]]
    set site_width 0.48
    set row_height 3.78
    set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 0.001) * $site_width}]
    set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 0.001) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    puts [format "%-28s %-3s at (%8.2f, %8.2f)" [$inst getName] $orientation $x $y]
}

# ------------------------------------------------------------------------------
# West column: burst SRAMs
# ------------------------------------------------------------------------------

# Slot 0 in the south-west corner with its pins facing north into the band of
# burst read registers and detector engines.
set burst_0 [dict get $macros u_burst_ram_0]
place_macro_at $burst_0 $core_x0 $core_y0 MX

# Slots 1 and 2 stand back to back at mid-height, inset from the west edge so
# that the intake and the sample pins lie between them and the edge.
set west_inset 100.0
set pair_gap   10.0
set burst_1 [dict get $macros u_burst_ram_1]
set burst_2 [dict get $macros u_burst_ram_2]
set burst_height [macro_height $burst_1]
place_macro_at $burst_1 [expr {$core_x0 + $west_inset}] [expr {$middle_y - $pair_gap / 2.0 - $burst_height}] R0
place_macro_at $burst_2 [expr {$core_x0 + $west_inset}] [expr {$middle_y + $pair_gap / 2.0}] MX

# ------------------------------------------------------------------------------
# East column: survivor and reorder SRAMs
# ------------------------------------------------------------------------------

# Survivor SRAMs in the east corners, pins facing the reorder pair, with the
# traceback's read and write registers in the bands between them.
# A macro against the east edge keeps one micron clear of it for the track
# alignment above.
set edge_clearance 1.0
set survivor_0 [dict get $macros u_surv_ram_0]
set survivor_1 [dict get $macros u_surv_ram_1]
set survivor_width  [macro_width $survivor_0]
set survivor_height [macro_height $survivor_0]
set survivor_x [expr {$core_x1 - $edge_clearance - $survivor_width}]
place_macro_at $survivor_0 $survivor_x $core_y0 MX
place_macro_at $survivor_1 $survivor_x [expr {$core_y1 - $survivor_height}] R0

# Reorder SRAMs back to back at mid-height, inset so that the output stage and
# the soft pins lie between them and the east edge.
set east_inset 100.0
set reorder_0 [dict get $macros u_reorder_ram_0]
set reorder_1 [dict get $macros u_reorder_ram_1]
set reorder_width  [macro_width $reorder_0]
set reorder_height [macro_height $reorder_0]
set reorder_x [expr {$core_x1 - $east_inset - $reorder_width}]
place_macro_at $reorder_0 $reorder_x [expr {$middle_y - $pair_gap / 2.0 - $reorder_height}] R0
place_macro_at $reorder_1 $reorder_x [expr {$middle_y + $pair_gap / 2.0}] MX

# ------------------------------------------------------------------------------
# Pin edge channels
# ------------------------------------------------------------------------------

# Global placement keeps out of a strip in front of each pin edge, beyond the
# halo, so that the first routing tracks to the pins stay free. Repair buffers
# may still be placed there.
set channel_depth 15.0
dict for {name inst} $macros {
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    if {[$inst getOrient] eq "MX"} {
        set y0 [expr {[ord::dbu_to_microns [$box yMax]] + $halo_y}]
        set y1 [expr {min($y0 + $channel_depth, $core_y1)}]
    } else {
        set y1 [expr {[ord::dbu_to_microns [$box yMin]] - $halo_y}]
        set y0 [expr {max($y1 - $channel_depth, $core_y0)}]
    }
    if {$y1 > $y0} {
        create_blockage -region [list $x0 $y0 $x1 $y1] -soft
    }
}
