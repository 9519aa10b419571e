# TopMetal1 straps of sea_spike

# Widen the straps about their centres
# The grid is drawn with straps as wide as their via stacks should be, and only the TopMetal1 metal is
# widened after it, because a stack as wide as the strap would take every Metal2 to Metal4 track under it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_layer [[[ord::get_db] getTech] findLayer TopMetal1]
set half [expr {round($::env(GRID_STRAP_WIDTH) * $dbu / 2.0)}]
set widened 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        set straps {}
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $top_layer && [$box getDX] < [$box getDY]} {
                lappend straps $box
            }
        }
        foreach box $straps {
            set middle [expr {([$box xMin] + [$box xMax]) / 2}]
            odb::dbSBox_create $swire $top_layer [expr {$middle - $half}] [$box yMin] [expr {$middle + $half}] [$box yMax] STRIPE
            odb::dbSBox_destroy $box
            incr widened
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set boxes [lmap box [$bpin getBoxes] {list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
            set status [$bpin getPlacementStatus]
            odb::dbBPin_destroy $bpin
            set bpin [odb::dbBPin_create $bterm]
            $bpin setPlacementStatus $status
            foreach box $boxes {
                lassign $box layer x0 y0 x1 y1
                if {$layer eq $top_layer && $x1 - $x0 < $y1 - $y0} {
                    set middle [expr {($x0 + $x1) / 2}]
                    set x0 [expr {$middle - $half}]
                    set x1 [expr {$middle + $half}]
                }
                odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
            }
        }
    }
}
puts "Grid: $widened TopMetal1 straps widened to $::env(GRID_STRAP_WIDTH) um"
