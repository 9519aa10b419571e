# Release 2.1 change on the routed layout of release 2.0

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_route.sdc
set block [ord::get_db_block]

# Record the start
proc placed_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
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

# Rewire the spares by the plan inside an incremental global route
# Nothing is placed, so the fill and every cell stay where they are. The touched nets lose their
# wires and are routed again by the detailed router, which keeps every other wire it can.
global_route -start_incremental
uplevel #0 [list source $::env(ECO_CHANGE_TCL)]
set destroyed 0
foreach net $::eco_touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
global_route -end_incremental
puts "eco: wires of $destroyed touched nets taken off"

# Route the touched nets
detailed_route -or_seed 1 -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt
set violations [detailed_route_num_drvs]
puts "eco: routed, $violations violations"
if {$violations > 0} {
    error "eco: detailed routing left $violations violations"
}

# Widen the trunk pieces that the router narrowed again, as after the full route
uplevel #0 [list source $::env(TRUNK_TAPERS_TCL)]

# Allow no wiring fault
set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
    error "eco: check_wiring found $wiring_faults faults"
}
check_placement

# Report the timing of the change's paths
# Every path through a new net is timed on the router's extraction at the flow's corners.
extract_parasitics -for_timing -exact -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min
set new_nets [lmap net $::eco_touched_nets {$net getName}]
set report [open $::env(REPORTS_DIR)/5_eco_paths.rpt w]
foreach name [lsort $new_nets] {
    if {![string match eco_* $name]} {
        continue
    }
    foreach delay {max min} {
        set paths [find_timing_paths -through [get_nets $name] -path_delay $delay -group_path_count 1]
        foreach path $paths {
            set slack [get_property $path slack]
            puts $report [format "%-40s %-3s %8.3f %s" $name $delay $slack [get_full_name [get_property $path endpoint]]]
            if {$slack < 0} {
                puts "eco: $name has $delay slack $slack ns"
            }
        }
    }
}
close $report

# Report what changed
# The base layers must not change: no cell is added, removed, moved, resized or refilled.
set end_cells [placed_cells $block]
set end_wires [net_wires $block]
set report [open $::env(REPORTS_DIR)/5_eco_changes.rpt w]
set changed 0
dict for {name place} $end_cells {
    if {![dict exists $start_cells $name]} {
        puts $report "added    $name [lindex $place 0] at [lrange $place 1 2]"
        incr changed
    } elseif {[dict get $start_cells $name] ne $place} {
        puts $report "changed  $name from [dict get $start_cells $name] to $place"
        incr changed
    }
}
dict for {name place} $start_cells {
    if {![dict exists $end_cells $name]} {
        puts $report "removed  $name [lindex $place 0] at [lrange $place 1 2]"
        incr changed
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
puts "eco: cells changed $changed; nets rerouted $rerouted, [llength $new_nets] of them touched by the plan"
if {$changed > 0} {
    error "eco: $changed cells were added, removed, moved or resized; see 5_eco_changes.rpt"
}

write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco: wrote $::env(RESULTS_DIR)/5_route.odb"
