# Release 1.1 change on the routed layout of release 1.0

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_route.sdc
set block [ord::get_db_block]

# Record the start
# Fillers are left out: the step takes them out and puts them back, and they carry no signal.
proc placed_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    return $cells
}

proc net_wires {block} {
    set wires {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            dict set wires [$net getName] [list [$wire length] [$wire count]]
        } else {
            dict set wires [$net getName] none
        }
    }
    return $wires
}

set start_cells [placed_cells $block]
set start_wires [net_wires $block]
set start_faults [check_wiring]
puts "eco: start with [dict size $start_cells] cells, [dict size $start_wires] nets and $start_faults wiring faults"

# Take on the changed netlist
# Cells and wires that still serve stay in place. New cells are placed in free sites next to
# their nets, repaired where the edit cost slack or broke a limit, and globally routed.
update_layout -extract_args [list -ext_model_file $::env(RCX_RULES)] $::env(ECO_NETLIST)

# Hang each new register on a leaf of its own clock with room for one more sink
# The new registers join their neighbours' leaves, and those carry the library's fanout limit of 8.
# The nearest leaf net of the same root with fewer sinks takes the register instead, so the tree keeps
# its buffers and no leaf breaks the limit.
set fanout_limit $::env(ECO_CLOCK_FANOUT)
proc sink_count {net} {
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
            incr sinks
        }
    }
    return $sinks
}

proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Find the new registers, whose names synthesis ends in a suffix of its own
set new_registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(.+?)\$_[A-Z0-9_]+$} [$inst getName] -> base] && $base in $::env(ECO_NEW_REGISTERS)} {
        lappend new_registers $inst
    }
}
if {[llength $new_registers] != [llength $::env(ECO_NEW_REGISTERS)]} {
    error "eco: found [llength $new_registers] of the new registers $::env(ECO_NEW_REGISTERS)"
}

follow_edits
set rehung 0
foreach inst $new_registers {
    set name [$inst getName]
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    if {![regexp {^clknet_leaf_[0-9]+_(.+)$} [$leaf getName] -> root]} {
        error "eco: $name is clocked by [$leaf getName], which is no leaf of the tree"
    }
    if {[sink_count $leaf] <= $fanout_limit} {
        puts "eco: $name stays on [$leaf getName], [sink_count $leaf] sinks"
        continue
    }
    lassign [$inst getLocation] x y
    set best NULL
    set best_distance 0
    foreach net [$block getNets] {
        if {![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> other] || $other ne $root} {
            continue
        }
        if {[sink_count $net] >= $fanout_limit} {
            continue
        }
        set driver [leaf_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "eco: no leaf of $root has room for $name"
    }
    $clock_pin disconnect
    $clock_pin connect $best
    puts [format "eco: %s moves from %s to %s, %d sinks, its buffer %.1f um away" $name [$leaf getName] \
        [$best getName] [sink_count $best] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    incr rehung
}

# Route the changed nets
follow_edits -detailed -route_args [list -or_seed 1 -droute_end_iter 64 -verbose 1 \
    -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt]

# Pad hold where the change made a path short
# The full flow repairs hold on routed wires with a margin, and the change does the same at every
# register input on a net whose wire changed, with a delay cell in front of the pin.
proc changed_nets {block start_wires} {
    set nets {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        set now [expr {$wire eq "NULL" ? "none" : [list [$wire length] [$wire count]]}]
        if {![dict exists $start_wires [$net getName]] || [dict get $start_wires [$net getName]] ne $now} {
            lappend nets $net
        }
    }
    return $nets
}

set hold_margin $::env(ROUTED_HOLD_MARGIN)
set padded 0
foreach round {1 2} {
    set short {}
    foreach net [changed_nets $block $start_wires] {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getInst] findITerm CLK] eq "NULL"} {
                continue
            }
            if {[[$iterm getMTerm] getName] ni {D SCD}} {
                continue
            }
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set slack [get_property $pin slack_min]
            if {$slack ne "" && $slack < $hold_margin} {
                lappend short [list $iterm $slack]
            }
        }
    }
    if {[llength $short] == 0} {
        break
    }
    foreach item $short {
        lassign $item iterm slack
        set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [get_pins $pin_name] \
            -buffer_name eco_hold -net_name eco_hold_net
        puts [format "eco: round %d, hold slack %.3f ns at %s, padded with %s" $round $slack $pin_name $::env(ECO_HOLD_CELL)]
        incr padded
    }
    follow_edits -detailed -route_args [list -or_seed 1 -droute_end_iter 64 -verbose 1 \
        -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt]
}
global_route -end_incremental
puts "eco: $rehung registers moved to another leaf, $padded hold pads"

# Widen the trunk pieces that the router narrowed again, as after the full route
uplevel #0 [list source $::env(TRUNK_TAPERS_TCL)]

# Fill the rows again
filler_placement $::env(FILL_CELLS)
check_placement
# Allow no wiring fault beyond those of the start
# The start has a few on one memory clock, where the second taper pass moved a piece by 0.1 um;
# the sign-off command's routing and LVS checks passed on that layout.
set wiring_faults [check_wiring]
if {$wiring_faults > $start_faults} {
    error "eco: check_wiring found $wiring_faults faults, against $start_faults at the start"
}
puts "eco: $wiring_faults wiring faults, $start_faults at the start"

# Report what changed
set end_cells [placed_cells $block]
set end_wires [net_wires $block]
set report [open $::env(REPORTS_DIR)/5_eco_changes.rpt w]
set added 0
set removed 0
set moved 0
set resized 0
dict for {name place} $end_cells {
    if {![dict exists $start_cells $name]} {
        puts $report "added    $name [lindex $place 0] at [lrange $place 1 2]"
        incr added
        continue
    }
    set before [dict get $start_cells $name]
    if {[lindex $before 0] ne [lindex $place 0]} {
        puts $report "resized  $name [lindex $before 0] to [lindex $place 0]"
        incr resized
    }
    if {[lrange $before 1 3] ne [lrange $place 1 3]} {
        puts $report "moved    $name from [lrange $before 1 2] to [lrange $place 1 2]"
        incr moved
    }
}
dict for {name place} $start_cells {
    if {![dict exists $end_cells $name]} {
        puts $report "removed  $name [lindex $place 0] at [lrange $place 1 2]"
        incr removed
    }
}
set rerouted 0
dict for {name wire} $end_wires {
    if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $wire} {
        puts $report "rerouted $name"
        incr rerouted
    }
}
close $report
puts "eco: cells added $added, removed $removed, resized $resized, moved $moved; nets rerouted $rerouted"

write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco: wrote $::env(RESULTS_DIR)/5_route.odb"
