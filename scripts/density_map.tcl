# ==============================================================================
# density_map.tcl  Placement density by bin and unit regions
# ==============================================================================

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set bin_um [expr {[info exists ::env(DENSITY_BIN_UM)] ? $::env(DENSITY_BIN_UM) : 100.0}]

set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set columns [expr {int(ceil(($core_x1 - $core_x0) / $bin_um))}]
set rows    [expr {int(ceil(($core_y1 - $core_y0) / $bin_um))}]

# Adds a rectangle's area to the bins it covers
proc add_area {array_name x0 y0 x1 y1} {
    upvar 1 $array_name bins
    upvar 1 bin_um bin_um core_x0 core_x0 core_y0 core_y0 columns columns rows rows
    set first_column [expr {max(0, int(($x0 - $core_x0) / $bin_um))}]
    set last_column  [expr {min($columns - 1, int(($x1 - $core_x0) / $bin_um))}]
    set first_row    [expr {max(0, int(($y0 - $core_y0) / $bin_um))}]
    set last_row     [expr {min($rows - 1, int(($y1 - $core_y0) / $bin_um))}]
    for {set column $first_column} {$column <= $last_column} {incr column} {
        set bin_x0 [expr {$core_x0 + $column * $bin_um}]
        set width [expr {min($x1, $bin_x0 + $bin_um) - max($x0, $bin_x0)}]
        if {$width <= 0} continue
        for {set row $first_row} {$row <= $last_row} {incr row} {
            set bin_y0 [expr {$core_y0 + $row * $bin_um}]
            set height [expr {min($y1, $bin_y0 + $bin_um) - max($y0, $bin_y0)}]
            if {$height <= 0} continue
            set key "$column,$row"
            if {![info exists bins($key)]} {
                set bins($key) 0.0
            }
            set bins($key) [expr {$bins($key) + $width * $height}]
        }
    }
}

# Cell and macro area per bin, and per top-level unit the area and centroid
# of the cells that keep its name (registers and macros' wrappers; flat
# synthesis names the other cells by number)
set instance_count 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        error "density_map: [$inst getName] is not placed"
    }
    set master [$inst getMaster]
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    if {[$master isBlock]} {
        add_area macro_area $x0 $y0 $x1 $y1
        continue
    }
    if {[$master isFiller] || [$master isEndCap] || [string match "*tap*" [$master getName]]} {
        continue
    }
    add_area cell_area $x0 $y0 $x1 $y1
    incr instance_count
    set unit [lindex [split [$inst getName] "."] 0]
    if {![string match "u_*" $unit]} {
        set unit "(unnamed)"
    }
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    foreach {name value} [list area $area x [expr {$area * ($x0 + $x1) / 2}] y [expr {$area * ($y0 + $y1) / 2}]] {
        if {![info exists unit_sum($unit,$name)]} {
            set unit_sum($unit,$name) 0.0
        }
        set unit_sum($unit,$name) [expr {$unit_sum($unit,$name) + $value}]
    }
    set units($unit) 1
}
if {$instance_count == 0} {
    error "density_map: no standard cells found"
}

# Map, north row first: density of the free area in tenths, M where macros
# cover more than half a bin
puts "density_map: $columns x $rows bins of $bin_um um, $instance_count cells"
set free_bins 0
set packed_bins 0
set empty_bins 0
set densest 0.0
set west_area 0.0
set east_area 0.0
set west_free 0.0
set east_free 0.0
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line ""
    for {set column 0} {$column < $columns} {incr column} {
        set key "$column,$row"
        set bin_x0 [expr {$core_x0 + $column * $bin_um}]
        set bin_y0 [expr {$core_y0 + $row * $bin_um}]
        set bin_area [expr {(min($core_x1, $bin_x0 + $bin_um) - $bin_x0) * (min($core_y1, $bin_y0 + $bin_um) - $bin_y0)}]
        set macro [expr {[info exists macro_area($key)] ? $macro_area($key) : 0.0}]
        set cells [expr {[info exists cell_area($key)] ? $cell_area($key) : 0.0}]
        set free [expr {$bin_area - $macro}]
        if {$macro > 0.5 * $bin_area} {
            append line "M"
            continue
        }
        set density [expr {$cells / $free}]
        incr free_bins
        if {$density > 0.85} {
            incr packed_bins
        }
        if {$density < 0.2} {
            incr empty_bins
        }
        set densest [expr {max($densest, $density)}]
        if {$bin_x0 + $bin_um / 2 < ($core_x0 + $core_x1) / 2} {
            set west_area [expr {$west_area + $cells}]
            set west_free [expr {$west_free + $free}]
        } else {
            set east_area [expr {$east_area + $cells}]
            set east_free [expr {$east_free + $free}]
        }
        append line [expr {min(9, int($density * 10))}]
    }
    puts "  $line"
}
puts [format "density_map: densest bin %.2f, %d of %d free bins above 0.85, %d below 0.20" \
          $densest $packed_bins $free_bins $empty_bins]
puts [format "density_map: west half %.2f, east half %.2f of the free area" \
          [expr {$west_area / $west_free}] [expr {$east_area / $east_free}]]

# Unit regions
puts "density_map: unit, area of named cells (um2), centroid x, y (um)"
foreach unit [lsort [array names units]] {
    set area $unit_sum($unit,area)
    puts [format "  %-16s %12.0f %8.0f %8.0f" $unit $area \
              [expr {$unit_sum($unit,x) / $area}] [expr {$unit_sum($unit,y) / $area}]]
}
