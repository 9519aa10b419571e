# Damaged routed layouts for the layout targets check

set fault $::env(FAULT)
set expected {}

# Note a FAIL line that the check must print
proc expect {finding name} {
    global expected
    lappend expected "$finding|$name"
}

# Read the routed layout
puts "Reading $::env(CHECK_DEF) for fault $fault"
read_lef $::env(FLOW_PLATFORM)/lef/sg13g2_tech.lef
read_lef $::env(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef
foreach lef $::env(FLOW_SRAM_LEFS) {
    read_lef $lef
}
read_liberty $::env(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the output of a tree cell that an input pin drives
proc tree_output {iterm} {
    set inst [$iterm getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
        return [expr {[[$iterm getMTerm] getName] eq "CLK" ? [$inst findITerm GCLK] : ""}]
    }
    set cell [get_lib_cells -quiet [[$inst getMaster] getName]]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        return ""
    }
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return ""
}

# Walk a clock tree from its port, and list its nets with their depth and whether they feed more tree cells
proc tree_nets {port} {
    global block
    set found {}
    set nets [list [[$block findBTerm $port] getNet] 0]
    while {[llength $nets]} {
        set nets [lassign $nets net depth]
        set trunk 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [set output [tree_output $iterm]] ne "" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet] [expr {$depth + 1}]
                set trunk 1
            }
        }
        lappend found [list $net $depth $trunk]
    }
    return $found
}

# Follow a memory output through gates of one load each to its capture register
# Returns the register and the nets on the way, or nothing where the net takes another shape.
proc capture_chain {net} {
    set nets {}
    while {[llength $nets] <= 8} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} {
            return ""
        }
        lappend nets $net
        set inst [[lindex $loads 0] getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            return [list $inst $nets]
        }
        set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
            return ""
        }
        set net [[lindex $outputs 0] getNet]
    }
    return ""
}

# List the chains of a memory's outputs, one {register nets} for each output that has one
proc memory_chains {macro} {
    set chains {}
    foreach iterm [$macro getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [set chain [capture_chain [$iterm getNet]]] ne ""} {
            lappend chains $chain
        }
    }
    return $chains
}

# Tell whether a register captures a memory output
set capture_registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach chain [memory_chains $inst] {
            dict set capture_registers [lindex $chain 0] 1
        }
    }
}
proc is_capture {inst} {
    global capture_registers
    return [dict exists $capture_registers $inst]
}

# Find the first register on a clock that captures no memory
proc plain_register {port} {
    foreach entry [tree_nets $port] {
        foreach iterm [[lindex $entry 0] getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm Q] ne "NULL" && ![is_capture $inst]} {
                return $inst
            }
        }
    }
    error "layout_targets_bad: no register found on $port"
}

# List the memories by name
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories $inst
    }
}
set memories [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $memories]
if {[llength $memories] < 2} {
    error "layout_targets_bad: fewer than two memories in $::env(CHECK_DEF)"
}

switch -- $fault {
    insertion {
        # Delay one register of each clock by a chain of delay cells on its clock pin
        set master [$db findMaster sg13g2_dlygate4sd3_1]
        foreach port {clk ring_clk} {
            set register [plain_register $port]
            set clock [$register findITerm CLK]
            set net [$clock getNet]
            $clock disconnect
            for {set index 0} {$index < 4} {incr index} {
                set delay [odb::dbInst_create $block $master "fault_delay_${port}_$index"]
                $delay setLocation [[$register getBBox] xMin] [[$register getBBox] yMin]
                $delay setPlacementStatus PLACED
                [$delay findITerm A] connect $net
                set net [odb::dbNet_create $block "fault_delay_${port}_$index"]
                $net setSigType CLOCK
                [$delay findITerm X] connect $net
            }
            $clock connect $net
            set pin "[string map {\\ {}} [$register getName]]/CLK"
            puts "Delayed the clock of [$register getName] by four sg13g2_dlygate4sd3_1"
            expect "insertion of $port" $pin
            expect "skew of $port" $pin
        }
    }
    memory {
        # Hang the first memory's clock on the deepest leaf net of another branch
        set tree [tree_nets clk]
        set moved [lindex $memories 0]
        set clock_pin ""
        foreach iterm [$moved getITerms] {
            foreach entry $tree {
                if {[$iterm getNet] eq [lindex $entry 0]} {
                    set clock_pin $iterm
                }
            }
        }
        if {$clock_pin eq ""} {
            error "layout_targets_bad: [$moved getName] has no clock pin on the tree of clk"
        }
        set own [$clock_pin getNet]
        set deepest ""
        set depth -1
        foreach entry $tree {
            lassign $entry net level trunk
            if {!$trunk && $net ne $own && $level > $depth} {
                set deepest $net
                set depth $level
            }
        }
        $clock_pin disconnect
        $clock_pin connect $deepest
        puts "Moved the clock pin of [$moved getName] from [$own getName] to [$deepest getName], $depth levels deep"
        expect "memory clock" [$moved getName]

        # Take the clock off the second memory
        set cut [lindex $memories 1]
        foreach iterm [$cut getITerms] {
            foreach entry $tree {
                if {[$iterm getNet] eq [lindex $entry 0]} {
                    puts "Disconnected [$cut getName]/[[$iterm getMTerm] getName] from [[$iterm getNet] getName]"
                    $iterm disconnect
                }
            }
        }
        expect "memory clock" [$cut getName]
        expect "clock sinks" [$cut getName]
    }
    capture {
        # Move a capture register of the first memory 100 um away
        set macro [lindex $memories 0]
        set chains [memory_chains $macro]
        if {[llength $chains] == 0} {
            error "layout_targets_bad: [$macro getName] drives no register"
        }
        set moved [lindex $chains 0 0]
        set box [$moved getBBox]
        set core [$block getCoreArea]
        set step [expr {100 * $dbu}]
        set x [expr {[$box xMin] + $step < [$core xMax] - [$box getDX] ? [$box xMin] + $step : [$box xMin] - $step}]
        set status [$moved getPlacementStatus]
        $moved setPlacementStatus PLACED
        $moved setLocation $x [$box yMin]
        $moved setPlacementStatus $status
        puts "Moved [$moved getName] 100 um along x"
        expect "capture of [$macro getName]" ""
    }
    chain {
        # Hang a second load on a net between the gates of one of the first memory's chains
        set macro [lindex $memories 0]
        set net ""
        foreach chain [memory_chains $macro] {
            if {$net eq "" && [llength [lindex $chain 1]] >= 3} {
                set net [lindex $chain 1 1]
            }
        }
        if {$net eq ""} {
            error "layout_targets_bad: no output of [$macro getName] passes two gates"
        }
        set load [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] fault_chain_load]
        set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        set box [[$driver getInst] getBBox]
        $load setLocation [$box xMin] [$box yMin]
        $load setPlacementStatus PLACED
        [$load findITerm A] connect $net
        puts "Gave [$net getName] a second load, [$load getName]"
        expect "capture of [$macro getName]" "[$net getName] has 2 loads"
    }
    west {
        # Move the register behind in_data[0] 100 um into the core
        set chain [capture_chain [[$block findBTerm {in_data[0]}] getNet]]
        if {$chain eq ""} {
            error "layout_targets_bad: in_data\[0\] reaches no single register"
        }
        set moved [lindex $chain 0]
        set box [$moved getBBox]
        set status [$moved getPlacementStatus]
        $moved setPlacementStatus PLACED
        $moved setLocation [expr {[$box xMin] + 100 * $dbu}] [$box yMin]
        $moved setPlacementStatus $status
        puts "Moved [$moved getName] 100 um east of its place behind in_data\[0\]"
        expect "west port registers" "in_data\[0\]"
    }
    trunk {
        # Take the wire off one trunk, route the next on Metal3 and a third on Metal4, both at the layers' own width
        set trunks {}
        foreach entry [tree_nets clk] {
            lassign $entry net level trunk
            if {$trunk && [llength [$net getBTerms]] == 0 && [$net getWire] ne "NULL"} {
                lappend trunks $net
            }
        }
        if {[llength $trunks] < 3} {
            error "layout_targets_bad: fewer than three routed trunks on clk"
        }
        lassign $trunks bare narrow thin
        odb::dbWire_destroy [$bare getWire]
        puts "Removed the wire of [$bare getName]"
        expect "trunks routed" [$bare getName]

        foreach {net layer_name} [list $narrow Metal3 $thin Metal4] {
            odb::dbWire_destroy [$net getWire]
            set layer [[$db getTech] findLayer $layer_name]
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            set wire [odb::dbWire_create $net]
            set encoder [odb::dbWireEncoder]
            $encoder begin $wire
            set from [$driver getBBox]
            foreach iterm [$net getITerms] {
                if {$iterm eq $driver} {
                    continue
                }
                set to [$iterm getBBox]
                $encoder newPath $layer ROUTED
                $encoder addPoint [$from xCenter] [$from yCenter]
                $encoder addPoint [$to xCenter] [$from yCenter]
                $encoder newPath $layer ROUTED
                $encoder addPoint [$to xCenter] [$from yCenter]
                $encoder addPoint [$to xCenter] [$to yCenter]
            }
            $encoder end
            puts "Routed [$net getName] on $layer_name at its own width"
        }
        expect "trunk pin access" "[$narrow getName] on Metal3"
        expect "trunk width" "pieces there at single width"
    }
    hold_area {
        # Add unconnected delay cells named like hold buffers until they take 9% of the cell area
        set cell_area 0.0
        set hold_area 0.0
        set last 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] ne "CORE"} {
                continue
            }
            set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            set cell_area [expr {$cell_area + $area}]
            set named [regexp {^hold(\d+)$} [$inst getName] -> number]
            if {$named} {
                set last [expr {max($last, $number)}]
            }
            if {$named || [string match "sg13g2_dlygate*" [$master getName]]} {
                set hold_area [expr {$hold_area + $area}]
            }
        }
        set master [$db findMaster sg13g2_dlygate4sd3_1]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set core [$block getCoreArea]
        set added 0
        while {$hold_area < 0.09 * $cell_area} {
            set inst [odb::dbInst_create $block $master "hold[incr last]"]
            $inst setLocation [$core xMin] [$core yMin]
            $inst setPlacementStatus PLACED
            set hold_area [expr {$hold_area + $area}]
            set cell_area [expr {$cell_area + $area}]
            incr added
        }
        puts [format "Added %d sg13g2_dlygate4sd3_1 named hold<N>, so hold cells take %.2f%% of the cell area" $added [expr {100 * $hold_area / $cell_area}]]
        expect "hold buffer area" "limit"
    }
    hold_names {
        # Rename every hold buffer, as a repair with another naming would leave them
        set renamed 0
        foreach inst [$block getInsts] {
            if {[regexp {^hold(\d+)$} [$inst getName] -> number]} {
                $inst rename "hold_buffer_$number"
                incr renamed
            }
        }
        puts "Renamed $renamed hold buffers to hold_buffer_<N>"
        expect "hold buffer area" "no cell is named like"
    }
    default {
        error "layout_targets_bad: unknown fault $fault"
    }
}

# Write the damaged copy and the lines that the check must print
write_def $::env(BAD_DEF)
set file [open $::env(BAD_EXPECT) w]
puts $file [join $expected \n]
close $file
puts "Wrote $::env(BAD_DEF) with [llength $expected] expected findings"
