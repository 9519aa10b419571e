# Scan chain stitching of sea_spike

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set ring_chain [expr {$chain_count - 1}]

# Sort the scan flip-flops by clock
# Chain 7 takes the ring_clk registers and chains 0 to 6 the clk registers, so no chain crosses a clock.
proc scan_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}
set clk_flops [scan_flops clk]
set ring_flops [scan_flops ring_clk]
set domain {}
foreach inst $clk_flops {
    dict set domain $inst clk
}
foreach inst $ring_flops {
    if {[dict exists $domain $inst]} {
        error "scan stitch: [$inst getName] is clocked by both clk and ring_clk"
    }
    dict set domain $inst ring_clk
}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![dict exists $domain $inst]} {
        error "scan stitch: [$inst getName] is clocked by neither clk nor ring_clk"
    }
}

# Order the capture flip-flops by their memory pins
# Capture placement moves them to the pins after global placement. Ordered where global placement left
# them, the chains ran from every memory field across the die and back, about 600 mm of wire.
source [file join [file dirname [info script]] memory_pins.tcl]
set ::field_places {}
foreach macro [$block getInsts] {
    if {[[$macro getMaster] isBlock]} {
        foreach capture [memory_captures $macro] {
            lassign $capture iterm flop
            set box [$iterm getBBox]
            dict set ::field_places $flop [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
}

# Find where a flip-flop will stand
proc scan_place {inst} {
    if {[dict exists $::field_places $inst]} {
        return [dict get $::field_places $inst]
    }
    return [$inst getLocation]
}

# List the input and output pins of an instance or a net
proc pins_of {object direction} {
    set pins {}
    foreach iterm [$object getITerms] {
        if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Find the driver of a net behind buffers and inverters
# Returns {port NAME}, {cell INSTANCE} or {none}.
proc source_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set drivers [pins_of $net out]
        if {[llength $drivers] != 1} {
            return none
        }
        set inst [[lindex $drivers 0] getInst]
        set inputs [pins_of $inst in]
        if {[llength $inputs] != 1 || [$inst findITerm SCD] ne "NULL"} {
            return [list cell $inst]
        }
        set net [[lindex $inputs 0] getNet]
    }
    return none
}

# Mark the flip-flops that may be a synchronizer's first stage
# Their data comes from the other clock, a port or a constant, and a chain must not end on one.
proc is_first_stage {inst domain} {
    lassign [source_of [[$inst findITerm D] getNet]] kind driver
    if {$kind ne "cell"} {
        return 1
    }
    if {[[$driver getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
        return 1
    }
    return [expr {[dict exists $domain $driver] && [dict get $domain $driver] ne [dict get $domain $inst]}]
}

# Order flip-flops along a U through a stripe
# The chain runs down the west half of its stripe and back up the east half, in bands of 20 um.
proc u_order {flops} {
    set band [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set placed [lmap inst $flops {list $inst {*}[scan_place $inst]}]
    set placed [lsort -integer -index 1 $placed]
    set half [expr {[llength $placed] / 2}]
    set order {}
    foreach part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] direction {down up} {
        set rows {}
        foreach item $part {
            dict lappend rows [expr {[lindex $item 2] / $band}] $item
        }
        set keys [lsort -integer [dict keys $rows]]
        if {$direction eq "down"} {
            set keys [lreverse $keys]
        }
        set flip 0
        foreach key $keys {
            set row [lsort -integer -index 1 [dict get $rows $key]]
            if {$flip} {
                set row [lreverse $row]
            }
            set flip [expr {!$flip}]
            foreach item $row {
                lappend order [lindex $item 0]
            }
        }
    }
    return $order
}

# Keep synchronizer stages next to each other and off the chain's end
# A first stage is followed by the one register that it feeds, and the last register is one whose data is local.
proc settle_order {order domain} {
    set in_chain {}
    foreach inst $order {
        dict set in_chain $inst 1
    }
    set settled {}
    set moved {}
    foreach inst $order {
        if {[dict exists $moved $inst]} {
            continue
        }
        lappend settled $inst
        if {![is_first_stage $inst $domain]} {
            continue
        }
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads [pins_of $net in]
        if {[llength $loads] == 1 && [[lindex $loads 0] getMTerm] ne "NULL" && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
            set next [[lindex $loads 0] getInst]
            if {[dict exists $in_chain $next] && ![dict exists $moved $next] && [lsearch -exact $settled $next] < 0} {
                lappend settled $next
                dict set moved $next 1
            }
        }
    }
    for {set last [expr {[llength $settled] - 1}]} {$last >= 0} {incr last -1} {
        if {![is_first_stage [lindex $settled $last] $domain]} {
            break
        }
    }
    if {$last < 0} {
        error "scan stitch: every register of a chain may be a synchronizer's first stage"
    }
    return [concat [lreplace $settled $last $last] [list [lindex $settled $last]]]
}

# Split the clk flip-flops into stripes from west to east
set clk_chains [expr {$chain_count - 1}]
set sorted [lmap item [lsort -integer -index 1 [lmap inst $clk_flops {list $inst {*}[scan_place $inst]}]] {lindex $item 0}]
set chains {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set first [expr {$chain * [llength $sorted] / $clk_chains}]
    set last [expr {($chain + 1) * [llength $sorted] / $clk_chains - 1}]
    dict set chains $chain [settle_order [u_order [lrange $sorted $first $last]] $domain]
}
dict set chains $ring_chain [settle_order [u_order $ring_flops] $domain]

# Find or make the net of a port
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Find or make the net on a flip-flop's Q
proc output_net {block inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# Stitch each chain from scan_in to scan_out
# The scan_out ports come tied low from the RTL: drop their drivers and hang each port on its last register.
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
dict for {chain flops} $chains {
    set net [port_net $block "scan_in\[$chain\]"]
    foreach inst $flops {
        [$inst findITerm SCD] connect $net
        set net [output_net $block $inst]
        puts $report "$chain [dict get $domain $inst] [$inst getName]"
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
        foreach iterm [pins_of $old out] {
            set driver [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach other [pins_of $driver out] {
                if {[$other getNet] ne "NULL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $driver
            }
        }
        $port disconnect
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $port connect $net
    puts "Scan chain $chain: [llength $flops] [dict get $domain [lindex $flops 0]] registers, last [[lindex $flops end] getName]"
}
close $report
