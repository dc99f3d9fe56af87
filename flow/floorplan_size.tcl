# ==============================================================================
# floorplan_size.tcl  Core and die size from the synthesized area
# ==============================================================================

read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set db [ord::get_db]

set utilization $::env(WEQ_CORE_UTILIZATION)
set aspect      $::env(WEQ_CORE_ASPECT)

# Registers are counted at the area of their scan equivalent, and the buffers
# that synthesis inserts are left out, because the floorplan step removes them.
set scan_equivalent {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc master_area {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set cell_area 0.0
set macro_area 0.0
set cells 0
set registers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    if {[string match sg13g2_buf_* $name]} {
        continue
    }
    if {[dict exists $scan_equivalent $name]} {
        set master [$db findMaster [dict get $scan_equivalent $name]]
        incr registers
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    incr cells
}

# Core of the given utilization and aspect ratio, wider than tall, on the site
# and row grid. The margin is a whole number of rows and of routing tracks.
set site_width 0.48
set row_height 3.78
set margin_x 15.36
set margin_y 15.12

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width  [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width / $aspect / $row_height) * $row_height}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "Cells without buffers  %8d" $cells]
puts [format "Registers              %8d" $registers]
puts [format "Cell area, scan        %12.0f um2" $cell_area]
puts [format "SRAM area              %12.0f um2" $macro_area]
puts [format "Core                   %8.2f x %8.2f um at %.0f%%" $core_width $core_height [expr {100 * $utilization}]]

set output [open $::env(WORK_HOME)/floorplan.mk w]
puts $output "# Written by floorplan_size.tcl from [file tail $::env(RESULTS_DIR)]/1_synth.odb"
puts $output [format "export DIE_AREA  = 0 0 %.2f %.2f" $die_width $die_height]
puts $output [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
close $output
