# Capture registers at the memory pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the hard placement blockages
# Soft ones keep only global placement out, and the placer leaves them over the channels between macros.
set blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Find the flip-flops that a macro output drives straight
# Each must be the only load of its net, so that nothing else pulls it away from the pin.
set captures {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        set loads {}
        foreach load [$net getITerms] {
            if {$load ne $iterm} {
                lappend loads $load
            }
        }
        set flop [[lindex $loads 0] getInst]
        if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D" || [$flop findITerm CLK] eq "NULL"} {
            error "capture placement: [$iterm getName /] does not drive one flip-flop's D alone"
        }
        dict lappend captures $macro [list $iterm $flop $net]
    }
}

# Find the side of a macro that holds a pin
proc pin_side {macro iterm} {
    set m [$macro getBBox]
    set p [$iterm getBBox]
    set distances [list \
        south [expr {[$p yMin] - [$m yMin]}] \
        north [expr {[$m yMax] - [$p yMax]}] \
        west [expr {[$p xMin] - [$m xMin]}] \
        east [expr {[$m xMax] - [$p xMax]}]]
    return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
}

# List the row pieces in front of a pin edge, nearest first
# Returns {distance xMin xMax y orientation site_width height} for each piece within reach.
proc rows_in_front {block macro side reach_rows} {
    set m [$macro getBBox]
    set pieces {}
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMax] <= [$m xMin] || [$r xMin] >= [$m xMax]} {
            continue
        }
        switch $side {
            south { set distance [expr {[$m yMin] - [$r yMax]}] }
            north { set distance [expr {[$r yMin] - [$m yMax]}] }
            default { error "capture placement: [$macro getName] has its pins on the $side side, which rows do not face" }
        }
        if {$distance < 0} {
            continue
        }
        lappend pieces [list $distance [$r xMin] [$r xMax] [$r yMin] [$row getOrient] [[$row getSite] getWidth] [$r dy]]
    }
    set pieces [lsort -integer -index 0 $pieces]
    set levels [lsort -integer -unique [lmap piece $pieces {lindex $piece 0}]]
    set kept [lrange $levels 0 [expr {$reach_rows - 1}]]
    set near {}
    foreach piece $pieces {
        if {[lindex $piece 0] in $kept} {
            lappend near $piece
        }
    }
    return $near
}

# Test a span against the blockages and the flip-flops placed so far
proc span_free {x0 y0 x1 y1 taken blockages} {
    foreach box [concat $taken $blockages] {
        lassign $box a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 0
        }
    }
    return 1
}

# Place each memory's capture flip-flops
# Take the pins from west to east and give each flip-flop the free site nearest its pin, counting the
# distance across rows as well as along them, so that flip-flops wider than the pin pitch alternate rows.
# Fix them there for legalization and the later steps, and keep repairs from buffering their inputs.
set reach_rows 6
set placed 0
set report [open $::env(REPORTS_DIR)/capture_place.rpt w]
dict for {macro entries} $captures {
    set side [pin_side $macro [lindex $entries 0 0]]
    set pieces [rows_in_front $block $macro $side $reach_rows]
    if {[llength $pieces] == 0} {
        error "capture placement: no rows face the pins of [$macro getName]"
    }
    set ordered {}
    foreach entry $entries {
        set box [[lindex $entry 0] getBBox]
        lappend ordered [list [expr {([$box xMin] + [$box xMax]) / 2}] {*}$entry]
    }
    set ordered [lsort -integer -index 0 $ordered]
    set taken {}
    set worst 0
    foreach entry $ordered {
        lassign $entry pin_x iterm flop net
        set width [[$flop getMaster] getWidth]
        set best {}
        foreach piece $pieces {
            lassign $piece distance row_x0 row_x1 row_y orientation site height
            set wanted [expr {$row_x0 + $site * round(double($pin_x - $width / 2 - $row_x0) / $site)}]
            for {set step 0} {$step < 200} {incr step} {
                set found 0
                foreach x [list [expr {$wanted + $step * $site}] [expr {$wanted - $step * $site}]] {
                    if {$x < $row_x0 || $x + $width > $row_x1} {
                        continue
                    }
                    if {[span_free $x $row_y [expr {$x + $width}] [expr {$row_y + $height}] $taken $blockages]} {
                        set cost [expr {abs($x + $width / 2 - $pin_x) + $distance}]
                        if {$best eq "" || $cost < [lindex $best 0]} {
                            set best [list $cost $x $row_y $orientation $height]
                        }
                        set found 1
                        break
                    }
                }
                if {$found} {
                    break
                }
            }
        }
        if {$best eq ""} {
            error "capture placement: no free site in front of [$iterm getName /]"
        }
        lassign $best cost x y orientation height
        $flop setPlacementStatus PLACED
        $flop setOrient $orientation
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        $net setDoNotTouch 1
        lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
        set worst [expr {max($worst, $cost)}]
        incr placed
        puts $report [format "%s %s %.2f %.2f %.2f" [$iterm getName /] [$flop getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($cost) / $dbu}]]
    }
    puts [format "Capture placement: %d flip-flops at %s on its %s side, at most %.1f um from their pins" \
        [llength $entries] [$macro getName] $side [expr {double($worst) / $dbu}]]
}
close $report
puts "Capture placement: $placed flip-flops fixed at their memory pins, their input nets kept from buffering"
