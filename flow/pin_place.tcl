# Pin placement of sea_spike

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

# Find the free stretches of a core edge
# Returns {begin end} pairs in microns along the edge, between the halos of the macros that touch it.
proc free_stretches {block core edge halo} {
    set dbu [$block getDbUnitsPerMicron]
    if {$edge in {top bottom}} {
        set low [$core xMin]
        set high [$core xMax]
    } else {
        set low [$core yMin]
        set high [$core yMax]
    }
    set taken {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        switch $edge {
            top    { set touches [expr {[$box yMax] == [$core yMax]}]; set span [list [$box xMin] [$box xMax]] }
            bottom { set touches [expr {[$box yMin] == [$core yMin]}]; set span [list [$box xMin] [$box xMax]] }
            left   { set touches [expr {[$box xMin] == [$core xMin]}]; set span [list [$box yMin] [$box yMax]] }
            right  { set touches [expr {[$box xMax] == [$core xMax]}]; set span [list [$box yMin] [$box yMax]] }
        }
        if {$touches} {
            lappend taken [list [expr {[lindex $span 0] - $halo}] [expr {[lindex $span 1] + $halo}]]
        }
    }
    set stretches {}
    set start $low
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span begin end
        if {$begin > $start} {
            lappend stretches [list [expr {double($start) / $dbu}] [expr {double($begin) / $dbu}]]
        }
        set start [expr {max($start, $end)}]
    }
    if {$high > $start} {
        lappend stretches [list [expr {double($start) / $dbu}] [expr {double($high) / $dbu}]]
    }
    return $stretches
}

# Find the inner stretch between two macros on the left edge
proc between {block first second halo} {
    set dbu [$block getDbUnitsPerMicron]
    set low [expr {min([[$first getBBox] yMax], [[$second getBBox] yMax]) + $halo}]
    set high [expr {max([[$first getBBox] yMin], [[$second getBBox] yMin]) - $halo}]
    return [list [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
}

# Find the history banks 6 and 7
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {bank\D*([67])} [$inst getName] -> index]} {
        set bank($index) $inst
    }
}

# Pick the gaps
# The north and south rows leave one gap each, and the east edge is free between the rows.
set north [lindex [free_stretches $block $core top $halo] 0]
set south [lindex [free_stretches $block $core bottom $halo] 0]
set east [lindex [lsort -real -decreasing -index 2 [lmap stretch [free_stretches $block $core right $halo] {
    list {*}$stretch [expr {[lindex $stretch 1] - [lindex $stretch 0]}]
}]] 0]
set west [between $block $bank(6) $bank(7) $halo]
foreach {side stretch} [list north $north south $south east $east west $west] {
    puts [format "Pins %s: %.2f to %.2f um" $side {*}[lrange $stretch 0 1]]
}

# List a bus from its top bit down
proc bus {name width} {
    set bits {}
    for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} {
        lappend bits $name\[$i\]
    }
    return $bits
}

# Clock and test pins through the north gap
set north_pins [concat clk rst_n scan_en test_mode [bus scan_in 8] [bus scan_out 8]]
set_io_pin_constraint -pin_names $north_pins -region [format "top:%.3f-%.3f" {*}[lrange $north 0 1]]

# West port in the ingress channel
set west_pins [concat [bus in_data 32] in_valid in_sweep in_ready]
set_io_pin_constraint -pin_names $west_pins -region [format "left:%.3f-%.3f" {*}[lrange $west 0 1]]
set_io_pin_constraint -group -order -pin_names $west_pins

# East port beside the output FIFO
set east_pins [concat [bus out_data 32] [bus out_filter 3] [bus out_cell 9] out_valid out_ready]
set_io_pin_constraint -pin_names $east_pins -region [format "right:%.3f-%.3f" {*}[lrange $east 0 1]]
set_io_pin_constraint -group -order -pin_names $east_pins

# Register ring through the south gap
set south_pins [concat ring_clk ring_rst_n [bus ring_in 8] [bus ring_out 8]]
set_io_pin_constraint -pin_names $south_pins -region [format "bottom:%.3f-%.3f" {*}[lrange $south 0 1]]
