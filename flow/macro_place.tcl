# Macro placement of sea_spike

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_middle [expr {($core_y0 + $core_y1) / 2}]
set halo $::env(MACRO_HALO)
set spacing $::env(MACRO_SPACING)

# Find the memories by master and instance name
set banks {}
set statistics {}
set coefficients {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match *_512x64_* $master] && [regexp {bank\D*(\d+)} $name -> index]} {
        dict set banks $index $inst
    } elseif {[string match *_512x32_* $master] && [string match *spike_test* $name]} {
        lappend statistics $inst
    } elseif {[string match *_64x64_* $master] && [string match *refilter* $name]} {
        lappend coefficients $inst
    }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7} || [llength $statistics] != 1 || [llength $coefficients] != 1} {
    error "macro placement: expected history banks 0 to 7, one statistics and one coefficient memory, found banks [dict keys $banks], [llength $statistics] and [llength $coefficients]"
}
set bank_master [[dict get $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]

# Place one memory
# Every memory has its pins on the lower edge of its LEF: R0 faces them south and MX north.
proc place_memory {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "Macro %s at %.2f %.2f %s" [$inst getName] $x $y $orientation]
}

# North row, pins facing south, with the clock gap after bank 0
set north_y [expr {$core_y1 - $bank_height}]
place_memory [dict get $banks 0] $core_x0 $north_y R0
place_memory [dict get $banks 1] [expr {$core_x1 - 2 * $bank_width - $spacing}] $north_y R0
place_memory [dict get $banks 2] [expr {$core_x1 - $bank_width}] $north_y R0

# South row, pins facing north, with the ring gap before bank 5
place_memory [dict get $banks 3] $core_x0 $core_y0 MX
place_memory [dict get $banks 4] [expr {$core_x0 + $bank_width + $spacing}] $core_y0 MX
place_memory [dict get $banks 5] [expr {$core_x1 - $bank_width}] $core_y0 MX

# Memory pairs in the west corners
# Bank 6 stands under bank 0 and bank 7 over bank 3, each pair facing across a channel of its own, so
# that the west field stays whole between them and the west port opens straight into it. Banks 6 and 7
# stand in from the west edge, so that the nets of each channel can also enter it at its west end.
set channel $::env(MEMORY_CHANNEL)
set pair_x [expr {$core_x0 + $::env(MEMORY_PAIR_INSET)}]
place_memory [dict get $banks 6] $pair_x [expr {$north_y - $channel - $bank_height}] MX
place_memory [dict get $banks 7] $pair_x [expr {$core_y0 + $bank_height + $channel}] R0

# Keep global placement out of the two channels
# The channels carry the banks' buses on Metal3 and Metal5, and logic placed in one, or in front of bank 6
# or 7 past the end of bank 0 or 3, takes their tracks. The blockages are soft, so capture placement still
# fills the rows at the pins.
set channel_x1 [expr {$pair_x + $bank_width}]
foreach channel_y0 [list [expr {$north_y - $channel}] [expr {$core_y0 + $bank_height}]] {
    create_blockage -region [list $pair_x $channel_y0 $channel_x1 [expr {$channel_y0 + $channel}]] -soft
    puts [format "Channel %.2f to %.2f um by %.2f to %.2f um kept from global placement" \
        $pair_x $channel_x1 $channel_y0 [expr {$channel_y0 + $channel}]]
}

# Statistics memory in the west field, pins facing north to the spike test
# It stands one bank width and a clearance east of the west edge and above mid-height, with room below
# it for the nets between the AR interpolator and the north row.
set inst [lindex $statistics 0]
place_memory $inst [expr {$core_x0 + $bank_width + $::env(STATISTICS_CLEARANCE)}] [expr {$core_middle + $::env(STATISTICS_RISE)}] MX

# Coefficient memory in the east field, pins facing south
# Keep a clearance from the east edge for the output FIFO and the east port registers.
set field_clearance 120
set inst [lindex $coefficients 0]
set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
place_memory $inst [expr {$core_x1 - $field_clearance - $width}] [expr {$core_middle - $height / 2}] R0

# Check the placement and add the halos
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro placement: [$inst getName] lies outside the core"
    }
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}
foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
        set b [$second getBBox]
        if {$first ne $second && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            error "macro placement: [$first getName] overlaps [$second getName]"
        }
    }
}

# Block the slivers between close macros
# Rows in a gap narrower than both halos and 10 um would hold only stray cells, so no cell may go there.
set sliver_limit [expr {round((2 * $halo + 10) * $dbu)}]
foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
        set b [$second getBBox]
        set gap_x [expr {[$b xMin] - [$a xMax]}]
        set gap_y [expr {[$b yMin] - [$a yMax]}]
        set low_y [expr {max([$a yMin], [$b yMin])}]
        set high_y [expr {min([$a yMax], [$b yMax])}]
        set low_x [expr {max([$a xMin], [$b xMin])}]
        set high_x [expr {min([$a xMax], [$b xMax])}]
        if {$gap_x > 0 && $gap_x < $sliver_limit && $high_y > $low_y} {
            odb::dbBlockage_create $block [$a xMax] $low_y [$b xMin] $high_y
            puts "Blocked the sliver between [$first getName] and [$second getName]"
        }
        if {$gap_y > 0 && $gap_y < $sliver_limit && $high_x > $low_x} {
            odb::dbBlockage_create $block $low_x [$a yMax] $high_x [$b yMin]
            puts "Blocked the sliver between [$first getName] and [$second getName]"
        }
    }
}
