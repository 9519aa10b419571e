# Placement checks of sea_spike

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]

# Stop on unconstrained endpoints
set report $::env(REPORTS_DIR)/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $report
set found [open $report]
set text [read $found]
close $found
if {[regexp {There are (\d+) (unconstrained endpoints|unclocked)} $text -> count]} {
    error "placement checks: $count unconstrained or unclocked endpoints, listed in $report"
}

# Stop on a macro outside the core, off the grid, loose or overlapping
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "placement checks: [$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "placement checks: [$inst getName] is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "placement checks: [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    foreach other $macros {
        set b [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$b xMax] && [$b xMin] < [$box xMax] && [$box yMin] < [$b yMax] && [$b yMin] < [$box yMax]} {
            error "placement checks: [$inst getName] overlaps [$other getName]"
        }
    }
}

# Stop on an unconnected supply
# Check the grid and the macros' pins alone, since the cells sit off their rows until detailed placement.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
puts "Placement checks: constraints cover every endpoint, [llength $macros] macros are legal, the supplies are connected"
