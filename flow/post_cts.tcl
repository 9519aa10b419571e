# Timing repair after the clock tree of sea_spike

set block [ord::get_db_block]
source [file join [file dirname [info script]] memory_pins.tcl]

# Find the driver of a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Count the loads of a net
proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Read a pin's late clock arrival at the slow corner
proc clock_arrival {iterm} {
    return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

# Find the branch root buffer above a clock pin
proc branch_root {iterm} {
    set net [$iterm getNet]
    while {[set driver [net_driver $net]] ne ""} {
        set inst [$driver getInst]
        if {[string match "memory_clock_*_root" [$inst getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    return ""
}

# Tell whether an instance is a buffer or an inverter
proc cell_kind {inst} {
    set cell [get_lib_cells -of_objects [sta::db_to_sta_inst $inst]]
    if {$cell ne "" && [get_property $cell is_buffer]} {
        return buffer
    }
    if {$cell ne "" && [get_property $cell is_inverter]} {
        return inverter
    }
    return other
}

# Find the nearest net above a clock pin that carries the same edge
# Returns the net one buffer or two inverters up, or nothing where that leaves the memory branch.
proc same_edge_above {iterm} {
    set net [$iterm getNet]
    set inverted 0
    set levels 0
    while {$levels == 0 || $inverted} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set kind [cell_kind $inst]
        if {$kind eq "other" || [string match "memory_clock_*_root" [$inst getName]]} {
            return ""
        }
        set inverted [expr {$inverted ^ ($kind eq "inverter")}]
        set net [[$inst findITerm A] getNet]
        incr levels
    }
    return $net
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# Move each memory clock up its branch
# The tree builder puts the memory clock pin level with the capture registers. Hang it on the nearest
# net above that carries the same edge, so that it is clocked a stage earlier than its registers,
# which helps the read paths and the hold on the memory inputs. Cells that then drive nothing go.
set max_fanout $::env(CTS_CLUSTER_SIZE)
foreach macro $macros {
    set clock_pin [memory_clock_pin $macro]
    set upper [same_edge_above $clock_pin]
    if {$upper eq "" || [load_count $upper] >= $max_fanout} {
        continue
    }
    set net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $upper
    while {[load_count $net] == 0 && [set driver [net_driver $net]] ne "" && [cell_kind [$driver getInst]] ne "other"} {
        set inst [$driver getInst]
        set above [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $above
    }
}
estimate_parasitics -placement

# Hold back the memory clocks that the move puts too far ahead
# A memory moved up a stage can lead the latest register of its clock by more than the skew over all
# sinks allows. Such a memory gets a buffer of its own on the net above it, with the first master, fastest
# first, that brings it within the lead limit of that register and keeps it ahead of its capture
# registers. The skew over every sink is limited to 0.6 ns. Against this estimate, sign-off's extraction
# of the routed layout put the memory clocks up to 0.165 ns and the latest register 0.052 ns earlier in
# run 63, so a lead grew by up to 0.113 ns, and the limit leaves 0.2 ns.
set memory_clock [get_clocks clk]
set latest [tcl::mathfunc::max {*}[lmap pin [all_registers -clock $memory_clock -clock_pins] {get_property $pin arrival_max_rise}]]
set lead_limit 0.4
set delay_masters {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set index 0
foreach macro $macros {
    set clock_pin [memory_clock_pin $macro]
    set arrival [clock_arrival $clock_pin]
    if {$latest - $arrival <= $lead_limit} {
        continue
    }
    set earliest [tcl::mathfunc::min {*}[lmap clock [capture_clock_pins $macro] {clock_arrival $clock}]]
    set box [$clock_pin getBBox]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $delay_masters 0]] "memory_clock_${index}_delay"]
    $delay setLocation [$box xMin] [$box yMin]
    $delay setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block "memory_clock_${index}_delayed"]
    [$delay findITerm A] connect [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $delayed
    [$delay findITerm X] connect $delayed
    estimate_parasitics -placement
    set kept ""
    foreach master $delay_masters {
        replace_cell [$delay getName] $master
        set held [clock_arrival $clock_pin]
        if {$latest - $held <= $lead_limit && $held <= $earliest} {
            set kept $master
            break
        }
    }
    if {$kept eq ""} {
        error "memory clocks: no buffer brings [$macro getName] within $lead_limit ns of the latest register"
    }
    $delay setDoNotTouch 1
    puts [format "Memory clock: %s held back from %.3f to %.3f ns by %s, latest register at %.3f ns" \
        [$macro getName] $arrival $held $kept $latest]
    incr index
}

# Check each memory clock against its capture registers
foreach macro $macros {
    set clock_pin [memory_clock_pin $macro]
    set clocks [capture_clock_pins $macro]
    set root [branch_root $clock_pin]
    set arrival [clock_arrival $clock_pin]
    set earliest [tcl::mathfunc::min {*}[lmap clock $clocks {clock_arrival $clock}]]
    puts [format "Memory clock: %s at %.3f ns, its earliest capture register at %.3f ns" [$macro getName] $arrival $earliest]
    foreach clock $clocks {
        if {$root eq "" || [branch_root $clock] ne $root} {
            error "memory clocks: [$macro getName] and its capture registers are on different branches"
        }
    }
    if {$arrival > $earliest} {
        error "memory clocks: [$macro getName] is clocked after its capture registers"
    }
}

# Read the constraints again on the built tree
# Port budgets count from the registers' mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Repair timing against the new budgets
repair_timing -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose

# Trim the hold cells of the west inputs
# Hold repair takes whole delay cells, and a delay costs about 2.5 times at the slow corner what it gives at
# the fast one, while the west inputs have under 2 ns of setup budget. Give each delay cell between a west
# pin and its register the master that leaves the most setup slack with the hold margin kept.
set hold_masters {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match {in_data*} [$bterm getName]] && [$bterm getName] ni {in_valid in_sweep}} {
        continue
    }
    lassign [capture_chain [$bterm getNet]] flop cells
    set data [get_pins [$flop getName]/D]
    foreach cell $cells {
        set kept [[$cell getMaster] getName]
        if {$kept ni $hold_masters} {
            continue
        }
        set best_setup [get_property $data slack_max]
        foreach master $hold_masters {
            replace_cell [$cell getName] $master
            if {[get_property $data slack_min] >= $::env(HOLD_SLACK_MARGIN) && [get_property $data slack_max] > $best_setup} {
                set kept $master
                set best_setup [get_property $data slack_max]
            }
        }
        replace_cell [$cell getName] $kept
    }
    puts [format "West port: %s into %s, %s, setup %.3f ns, hold %.3f ns" [$bterm getName] [$flop getName] \
        [join [lmap cell $cells {[$cell getMaster] getName}] " "] [get_property $data slack_max] [get_property $data slack_min]]
}
detailed_placement
check_placement -verbose

# Report insertion delay and skew over the registers and memories of each clock
foreach clock [all_clocks] {
    set arrivals [lmap pin [all_registers -clock $clock -clock_pins] {get_property $pin arrival_max_rise}]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    puts [format "Clock tree: %s, %d sinks, insertion delay %.3f to %.3f ns, skew %.3f ns at the slow corner" \
        [get_full_name $clock] [llength $arrivals] $earliest $latest [expr {$latest - $earliest}]]
}
