# Outline of sea_spike

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the row site
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Sum the macro area
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr macro_count
    }
}

# Size the core for the target utilization and aspect ratio
set cell_area $::env(FLOORPLAN_CELL_AREA)
set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect $::env(FLOORPLAN_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {$site_width * round(sqrt($core_area * $aspect) / $site_width)}]
set core_height [expr {$row_height * round(sqrt($core_area / $aspect) / $row_height)}]

# Put the core on the site grid inside the die margin
set margin $::env(FLOORPLAN_MARGIN)
set core_x [expr {$site_width * ceil($margin / $site_width)}]
set core_y [expr {$row_height * ceil($margin / $row_height)}]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]

# Hand the outline to the floorplan step
# The stock step reads DIE_AREA and CORE_AREA after this hook, so the outline follows the netlist's macros.
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
puts [format "Outline: %d macros of %.0f um2, %.0f um2 of cells at %.0f%%: core %.2f x %.2f um, die %.2f x %.2f um" \
    $macro_count $macro_area $cell_area [expr {100 * $utilization}] $core_width $core_height $die_width $die_height]
