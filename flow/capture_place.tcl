# Capture registers at the memory and west pins

source [file join [file dirname [info script]] memory_pins.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the hard placement blockages
# Soft ones keep only global placement out, and the placer leaves them over the channels between macros.
set ::blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    lappend ::blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Follow each memory output to its capture flip-flop
# Synthesis puts the capture enable's gates between most outputs and their flip-flops. Every net on
# the way must have one load, so that nothing else pulls the chain away from the pin.
set captures {}
foreach macro [$block getInsts] {
    if {[[$macro getMaster] isBlock]} {
        dict set captures $macro [memory_captures $macro]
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

# Describe a row for the site search
proc row_piece {row} {
    set r [$row getBBox]
    return [list [$r xMin] [$r xMax] [$r yMin] [$row getOrient] [[$row getSite] getWidth] [$r dy]]
}

# List the row pieces in front of a pin edge, nearest first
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
        lappend pieces [list $distance {*}[row_piece $row]]
    }
    set pieces [lsort -integer -index 0 $pieces]
    set levels [lsort -integer -unique [lmap piece $pieces {lindex $piece 0}]]
    set kept [lrange $levels 0 [expr {$reach_rows - 1}]]
    set near {}
    foreach piece $pieces {
        if {[lindex $piece 0] in $kept} {
            lappend near [lrange $piece 1 end]
        }
    }
    return $near
}

# Test a span against the blockages and the cells placed so far
# Every placed cell is one row high, so only those in the same row can overlap the span.
proc span_free {x0 y0 x1 y1} {
    foreach box $::blockages {
        lassign $box a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 0
        }
    }
    if {[dict exists $::taken $y0]} {
        foreach span [dict get $::taken $y0] {
            lassign $span a0 a1
            if {$x0 < $a1 && $a0 < $x1} {
                return 0
            }
        }
    }
    return 1
}

# Find the free site nearest a point
# The distance counts across rows as well as along them, from the point to the middle of the cell.
# Returns {distance x y orientation height}, or nothing where no row piece has room.
proc nearest_site {pieces x y width} {
    set best {}
    foreach piece $pieces {
        lassign $piece row_x0 row_x1 row_y orientation site height
        if {$row_x1 - $row_x0 < $width} {
            continue
        }
        set wanted [expr {$row_x0 + $site * round(double($x - $width / 2 - $row_x0) / $site)}]
        set wanted [expr {min(max($wanted, $row_x0), $row_x0 + $site * (($row_x1 - $row_x0 - $width) / $site))}]
        set across [expr {abs($row_y + $height / 2 - $y)}]
        for {set step 0} {$step < 200} {incr step} {
            set found 0
            foreach left [list [expr {$wanted + $step * $site}] [expr {$wanted - $step * $site}]] {
                if {$left < $row_x0 || $left + $width > $row_x1} {
                    continue
                }
                if {[span_free $left $row_y [expr {$left + $width}] [expr {$row_y + $height}]]} {
                    set cost [expr {abs($left + $width / 2 - $x) + $across}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $left $row_y $orientation $height]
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
    return $best
}

# Find the middle of a pin
proc pin_point {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Put a cell on a site found by nearest_site and note its box as taken
proc place_on_site {inst site status} {
    lassign $site cost x y orientation height
    set width [[$inst getMaster] getWidth]
    $inst setPlacementStatus PLACED
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    dict lappend ::taken $y [list $x [expr {$x + $width}]]
    return [list [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
}

# Place a register at a pin and the cells of its chain beside it
# The cell next to the register goes nearest the register pin that the chain meets, and each further
# cell nearest the one placed before it.
proc place_with_chain {pieces point register pin cells status what} {
    lassign $point x y
    set site [nearest_site $pieces $x $y [[$register getMaster] getWidth]]
    if {$site eq ""} {
        error "capture placement: no free site near $what"
    }
    place_on_site $register $site FIRM
    set near [pin_point [$register findITerm $pin]]
    foreach cell $cells {
        set cell_site [nearest_site $pieces {*}$near [[$cell getMaster] getWidth]]
        if {$cell_site eq ""} {
            error "capture placement: no free site beside [$register getName] for [$cell getName]"
        }
        set near [place_on_site $cell $cell_site $status]
    }
    return [lindex $site 0]
}

# Place each memory's capture flip-flops and their gates
# Take the pins from west to east and give each flip-flop the free site nearest its pin, so that
# flip-flops wider than the pin pitch alternate rows, and put its gates on the free sites beside it.
# Fix them there for legalization and the later steps, and keep repairs from buffering the chain's nets
# or resizing its gates, which would push fixed cells onto each other.
set reach_rows 6
set ::taken {}
set placed 0
set gates 0
set report [open $::env(REPORTS_DIR)/capture_place.rpt w]
dict for {macro entries} $captures {
    set side [pin_side $macro [lindex $entries 0 0]]
    set pieces [rows_in_front $block $macro $side $reach_rows]
    if {[llength $pieces] == 0} {
        error "capture placement: no rows face the pins of [$macro getName]"
    }
    set ordered [lsort -integer -index 0 [lmap entry $entries {list [lindex [pin_point [lindex $entry 0]] 0] {*}$entry}]]
    set worst 0
    set chained 0
    foreach entry $ordered {
        lassign $entry pin_x iterm flop cells nets
        set cost [place_with_chain $pieces [pin_point $iterm] $flop D [lreverse $cells] FIRM [$iterm getName /]]
        foreach cell $cells {
            $cell setDoNotTouch 1
        }
        foreach net $nets {
            $net setDoNotTouch 1
        }
        set worst [expr {max($worst, $cost)}]
        incr chained [llength $cells]
        incr placed
        set box [$flop getBBox]
        puts $report [format "%s %s %.2f %.2f %.2f %d" [$iterm getName /] [$flop getName] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double($cost) / $dbu}] [llength $cells]]
    }
    incr gates $chained
    puts [format "Capture placement: %d flip-flops and %d gates at %s on its %s side, flip-flops at most %.1f um from their pins" \
        [llength $entries] $chained [$macro getName] $side [expr {double($worst) / $dbu}]]
}
puts "Capture placement: $placed flip-flops and $gates gates fixed at their memory pins, their nets and gates kept from repair"

# Find the register that drives an output port
# Walk back through buffers and inverters, and return the register and the cells after it, nearest first.
proc port_register {bterm} {
    set cells {}
    set net [$bterm getNet]
    while {[llength $cells] <= 8} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "west port placement: [$bterm getName] has no driver on [$net getName]"
        }
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            return [list $inst $cells]
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
            error "west port placement: [$bterm getName] is driven through [$inst getName], which is no buffer or inverter"
        }
        set cells [linsert $cells 0 $inst]
        set net [[lindex $inputs 0] getNet]
    }
    error "west port placement: [$bterm getName] is driven through more than eight cells"
}

# List the west port pins with their registers, from south to north
# Each input's register is the end of its capture chain, and in_ready comes from a register of its own.
set west {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^in_(data\[\d+\]|valid|sweep|ready)$} $name]} {
        continue
    }
    if {$name eq "in_ready"} {
        lassign [port_register $bterm] register cells
        set pin Q
    } else {
        lassign [capture_chain [$bterm getNet]] register cells nets
        set cells [lreverse $cells]
        set pin D
    }
    if {![string match u_ingress_history.u_ingress.u_west_port.* [$register getName]]} {
        error "west port placement: $name reaches [$register getName], outside the west port"
    }
    lappend west [list [lindex [pin_point $bterm] 1] $bterm $register $pin $cells]
}
if {[llength $west] != 35} {
    error "west port placement: found [llength $west] of the 35 west port pins"
}
set west [lsort -integer -index 0 $west]

# Take the rows within ten row heights of the west pins
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set south [expr {[lindex $west 0 0] - 10 * $row_height}]
set north [expr {[lindex $west end 0] + 10 * $row_height}]
set pieces {}
foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r yMin] >= $south && [$r yMax] <= $north} {
        lappend pieces [row_piece $row]
    }
}

# Place each west register at its pin
# The west neighbour leaves under 2.7 ns inside the block, so each input's first register and the
# in_ready register take the free site nearest their pin and are fixed there. Their buffers go beside
# them but stay movable, and their nets stay open for hold repair. The rest of the port keeps its region.
set region [$block findRegion west_port]
if {$region eq "NULL"} {
    error "west port placement: the region west_port is missing"
}
set worst 0
set worst_pin ""
foreach entry $west {
    lassign $entry pin_y bterm register pin cells
    set cost [place_with_chain $pieces [pin_point $bterm] $register $pin $cells PLACED [$bterm getName]]
    if {[$register getRegion] eq $region} {
        $region removeInst $register
    }
    if {$cost > $worst} {
        set worst $cost
        set worst_pin [$bterm getName]
    }
    set box [$register getBBox]
    puts $report [format "%s %s %.2f %.2f %.2f %d" [$bterm getName] [$register getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double($cost) / $dbu}] [llength $cells]]
}
close $report
puts [format "West port placement: %d registers fixed at their pins, at most %.1f um away (%s)" \
    [llength $west] [expr {double($worst) / $dbu}] $worst_pin]
