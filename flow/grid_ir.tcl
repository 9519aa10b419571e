# Static IR drop with the chip's TopMetal2 absent

# Read the routed layout at the slow corner in the activity's mode
define_corners slow
foreach lib $::env(GRID_IR_LIBS) {
    read_liberty -corner slow $lib
}
read_db $::env(GRID_IR_ODB)
set mode func
if {[info exists ::env(GRID_IR_MODE)] && $::env(GRID_IR_MODE) ne ""} {
    set mode $::env(GRID_IR_MODE)
}
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(GRID_IR_SDC)
set_propagated_clock [all_clocks]
set_cmd_units -time ns
puts "grid_ir: mode $mode, clock periods [lmap clock [all_clocks] {format %s=%g [get_full_name $clock] [get_property $clock period]}] ns"
source $::env(GRID_IR_LAYER_RC)

# Take the extracted wires, or estimate them from the placement
if {[info exists ::env(GRID_IR_SPEF)] && $::env(GRID_IR_SPEF) ne ""} {
    read_spef -corner slow $::env(GRID_IR_SPEF)
    puts "grid_ir: parasitics from $::env(GRID_IR_SPEF)"
} else {
    estimate_parasitics -placement
    puts "grid_ir: parasitics estimated from the placement"
}

# Apply the workload's activity
# The sign-off command writes one line a pin or input port, with transitions per second and the duty.
# Pins that share both values are set in one call, because every call costs a few milliseconds.
set activity_file ""
if {[info exists ::env(GRID_IR_ACTIVITY)]} {
    set activity_file $::env(GRID_IR_ACTIVITY)
}
if {$activity_file eq "" && [string match shift* $mode]} {
    error "grid_ir: the $mode mode needs an activity file, because the default activity holds scan_en low"
}
if {$activity_file eq ""} {
    # Hold the test controls at their functional value
    # The power analysis does not follow the constraints' case analysis, and with scan_en at the default
    # duty of one half every scan flip-flop would take its chain neighbour's value half the time, so the
    # power would follow the chain order (run 36).
    set_power_activity -input_ports [get_ports {scan_en test_mode}] -density 0 -duty 0
    puts "grid_ir: activity is the timer's default, 0.1 a clock period at every input but scan_en and test_mode, held low"
} else {
    if {![file isfile $activity_file] || ![file readable $activity_file]} {
        error "grid_ir: cannot read the activity file $activity_file"
    }
    set activity [dict create]
    set channel [open $activity_file r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
            dict set activity [subst -nocommands -novariables $name] [list [expr {$density * 1e-9}] $duty]
        }
    }
    close $channel
    if {[dict size $activity] == 0} {
        error "grid_ir: $activity_file holds no activity"
    }

    set pin_groups [dict create]
    set port_groups [dict create]
    set missing 0
    set pins [get_pins -hierarchical *]
    foreach pin $pins {
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {[dict exists $activity $name]} {
            dict lappend pin_groups [dict get $activity $name] $pin
        } else {
            incr missing
        }
    }
    foreach port [all_inputs -no_clocks] {
        set name [string map {\\ {}} [get_full_name $port]]
        if {[dict exists $activity $name]} {
            dict lappend port_groups [dict get $activity $name] $port
        }
    }
    if {$missing > 0} {
        error "grid_ir: $missing of [llength $pins] pins have no activity in $activity_file"
    }
    dict for {values group} $pin_groups {
        set_power_activity -pins $group -density [lindex $values 0] -duty [lindex $values 1]
    }
    dict for {values group} $port_groups {
        set_power_activity -input_ports $group -density [lindex $values 0] -duty [lindex $values 1]
    }
    puts "grid_ir: activity from $activity_file on all [llength $pins] pins and [llength [all_inputs -no_clocks]] inputs"
}

# Report the power that the solver spreads over the grid
report_power -corner slow
set total [lindex [sta::design_power [sta::cmd_scene]] 3]
puts [format "grid_ir: total power %.1f mW" [expr {$total * 1e3}]]

# Take the spacing of the extra feeds
set pitch ""
if {[info exists ::env(GRID_IR_FEED_PITCH)]} {
    set pitch $::env(GRID_IR_FEED_PITCH)
}
if {$pitch ne "" && (![string is double -strict $pitch] || $pitch <= 0)} {
    error "grid_ir: GRID_IR_FEED_PITCH must be a length in um above zero, not $pitch"
}

# Feed each TopMetal1 strap at its two ends
# With no TopMetal2 above the block, current can enter only where the chip's ring meets the straps at
# the north and south edges, which is the worst case that the block's share of the drop must cover.
# A feed pitch adds a feed every pitch from the south end, where a TopMetal2 strap at that pitch would
# cross, so that no stretch of strap between two feeds is longer than the pitch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {net volts} [list VDD $::env(GRID_IR_VOLTS) VSS 0.0] {
    set sources [file join $::env(GRID_IR_WORK) $net.sources.csv]
    set channel [open $sources w]
    set straps 0
    set crossings 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" || [$box getDY] < [$box getDX]} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set width [expr {double([$box getDX]) / $dbu}]
            set south [expr {[$box yMin] / double($dbu) + $width / 2}]
            set north [expr {[$box yMax] / double($dbu) - $width / 2}]
            puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $south $width $volts]
            puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $north $width $volts]
            if {$pitch ne ""} {
                for {set y [expr {$south + $pitch}]} {$y < $north - $width} {set y [expr {$y + $pitch}]} {
                    puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $y $width $volts]
                    incr crossings
                }
            }
            incr straps
        }
    }
    close $channel
    if {$straps == 0} {
        error "grid_ir: $net has no TopMetal1 strap"
    }
    if {$pitch eq ""} {
        puts "grid_ir: $net fed at both ends of $straps TopMetal1 straps"
    } else {
        puts "grid_ir: $net fed at both ends of $straps TopMetal1 straps and at $crossings crossings $pitch um apart"
    }
    analyze_power_grid -net $net -corner slow -vsrc $sources \
        -voltage_file [file join $::env(GRID_IR_WORK) $net.voltage.csv]
}
