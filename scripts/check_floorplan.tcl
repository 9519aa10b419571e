# Floorplan and scan check of sea_spike

# Read the flow settings
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config
proc setting {name} {
    global settings
    if {![dict exists $settings $name]} {
        error "check_floorplan: $::env(CHECK_CONFIG) sets no $name"
    }
    return [dict get $settings $name]
}

# Read the placed design
read_lef $::env(FLOW_PLATFORM)/lef/sg13g2_tech.lef
read_lef $::env(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef
foreach lef $::env(FLOW_SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Report one finding
set failures 0
proc report {ok name detail} {
    global failures
    if {$ok} {
        puts "PASS  $name: $detail"
    } else {
        puts "FAIL  $name: $detail"
        incr failures
    }
}
proc microns {value} {
    global dbu
    return [format %.2f [expr {double($value) / $dbu}]]
}

# Sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

puts "Utilization"
set macro_area 0.0
foreach inst $macros {
    set macro_area [expr {$macro_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
}
set cell_area 0.0
foreach inst $cells {
    if {![string match *fill* [[$inst getMaster] getName]]} {
        set cell_area [expr {$cell_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100 * ($macro_area + $cell_area) / $core_area}]
set target [expr {100 * [setting FLOORPLAN_UTILIZATION]}]
report [expr {abs($utilization - $target) <= 2.0}] utilization [format "%.1f%% of the core (target %.0f +- 2), cells %.0f um2, macros %.0f um2" \
    $utilization $target [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}]]

puts "Macros"
set halo [expr {round([setting MACRO_HALO] * $dbu)}]
set banks {}
set statistics {}
set coefficients {}
foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {[string match *_512x64_* $master] && [regexp {bank\D*(\d+)} [$inst getName] -> index]} {
        dict set banks $index $inst
    } elseif {[string match *_512x32_* $master]} {
        lappend statistics $inst
    } elseif {[string match *_64x64_* $master]} {
        lappend coefficients $inst
    }
}
set complete [expr {[lsort -integer [dict keys $banks]] eq {0 1 2 3 4 5 6 7} && [llength $statistics] == 1 && [llength $coefficients] == 1}]
report $complete memories "history banks [lsort -integer [dict keys $banks]], [llength $statistics] statistics and [llength $coefficients] coefficient memory"
if {!$complete} {
    puts "check_floorplan: stopped, since the memories of the plan are missing"
    exit 1
}
proc bank {index} {
    global banks
    return [dict get $banks $index]
}

# Find the side of a macro that holds its signal pins
proc pin_side {inst} {
    set box [$inst getBBox]
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    set x [expr {$x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
    if {abs($y) >= abs($x)} {
        return [expr {$y < 0 ? "south" : "north"}]
    }
    return [expr {$x < 0 ? "west" : "east"}]
}

# Rows of the plan
foreach {row indexes edge side} {north {0 1 2} yMax south south {3 4 5} yMin north} {
    set ok 1
    set detail {}
    set last -1
    foreach index $indexes {
        set inst [bank $index]
        set box [$inst getBBox]
        if {[$box $edge] != [$core $edge] || [pin_side $inst] ne $side || [$box xMin] <= $last} {
            set ok 0
        }
        set last [$box xMin]
        lappend detail "bank $index at x [microns [$box xMin]] [$inst getOrient] pins [pin_side $inst]"
    }
    report $ok "$row row" [join $detail ", "]
}
# Memory pairs in the west corners
# Bank 6 faces bank 0 and bank 7 faces bank 3 across a channel, both stand in from the west edge, and the
# west field between the pairs stays open.
foreach {index partner side} {6 0 north 7 3 south} {
    set box [[bank $index] getBBox]
    set other [[bank $partner] getBBox]
    if {$side eq "north"} {
        set channel [expr {[$other yMin] - [$box yMax]}]
    } else {
        set channel [expr {[$box yMin] - [$other yMax]}]
    }
    set inset [expr {[$box xMin] - [$core xMin]}]
    report [expr {[pin_side [bank $index]] eq $side && [pin_side [bank $partner]] ne $side
            && abs($channel / double($dbu) - [setting MEMORY_CHANNEL]) <= 1.0
            && abs($inset / double($dbu) - [setting MEMORY_PAIR_INSET]) <= 1.0}] "west pair of bank $index" \
        "bank $index at x [microns [$box xMin]] um ([microns $inset] um in), pins $side to bank $partner across [microns $channel] um"
}
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set box [[lindex $statistics 0] getBBox]
report [expr {[$box xMin] + [$box xMax] < 2 * $centre_x}] "statistics memory" "x [microns [$box xMin]] to [microns [$box xMax]] um, centred west of [microns $centre_x]"
set box [[lindex $coefficients 0] getBBox]
report [expr {[$box xMin] + [$box xMax] > 2 * $centre_x}] "coefficient memory" "x [microns [$box xMin]] to [microns [$box xMax]] um, centred east of [microns $centre_x]"

# Pin edges facing the field
# The strip two halos deep in front of each pin edge must lie in the core and touch no other macro.
foreach inst $macros {
    set box [$inst getBBox]
    set depth [expr {2 * $halo}]
    switch [pin_side $inst] {
        south { set strip [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]] }
        north { set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]] }
        west  { set strip [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]] }
        east  { set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]] }
    }
    lassign $strip x0 y0 x1 y1
    set ok [expr {$x0 >= [$core xMin] && $y0 >= [$core yMin] && $x1 <= [$core xMax] && $y1 <= [$core yMax]}]
    foreach other $macros {
        set b [$other getBBox]
        if {$other ne $inst && $x0 < [$b xMax] && [$b xMin] < $x1 && $y0 < [$b yMax] && [$b yMin] < $y1} {
            set ok 0
        }
    }
    report $ok "pin edge of [$inst getName]" "faces [pin_side $inst], [$inst getOrient]"
}

puts "Keep-outs"
foreach inst $macros {
    set box [$inst getHalo]
    set ok [expr {$box ne "NULL" && [$box xMin] >= $halo && [$box yMin] >= $halo && [$box xMax] >= $halo && [$box yMax] >= $halo}]
    report $ok "halo of [$inst getName]" [expr {$box eq "NULL" ? "none" : "[microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] um"}]
}
set intruders 0
foreach row [$block getRows] {
    set r [$row getBBox]
    foreach inst $macros {
        set b [$inst getBBox]
        if {[$r xMin] < [$b xMax] + $halo && [$b xMin] - $halo < [$r xMax] && [$r yMin] < [$b yMax] + $halo && [$b yMin] - $halo < [$r yMax]} {
            incr intruders
        }
    }
}
report [expr {$intruders == 0}] "rows" "$intruders row pieces inside a macro's halo"
set intruders 0
foreach inst $cells {
    set c [$inst getBBox]
    foreach macro $macros {
        set b [$macro getBBox]
        if {[$c xMin] < [$b xMax] + $halo && [$b xMin] - $halo < [$c xMax] && [$c yMin] < [$b yMax] + $halo && [$b yMin] - $halo < [$c yMax]} {
            incr intruders
        }
    }
}
report [expr {$intruders == 0}] "cells" "$intruders cells inside a macro's halo"
set sliver_limit [expr {round((2 * [setting MACRO_HALO] + 10) * $dbu)}]
set slivers 0
set open 0
foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
        set b [$second getBBox]
        set gap [expr {[$b xMin] - [$a xMax]}]
        if {$gap <= 0 || $gap >= $sliver_limit || min([$a yMax], [$b yMax]) <= max([$a yMin], [$b yMin])} {
            continue
        }
        incr slivers
        set covered 0
        foreach blockage [$block getBlockages] {
            set k [$blockage getBBox]
            if {[$k xMin] <= [$a xMax] && [$k xMax] >= [$b xMin]} {
                set covered 1
            }
        }
        if {!$covered} {
            incr open
        }
    }
}
report [expr {$open == 0}] "slivers" "$slivers narrow gaps between macros, $open without a placement blockage"

puts "Pins"
proc edge_of {bterm} {
    global die
    set best ""
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
            set best [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
            set layer [[$box getTechLayer] getName]
            return [list $best $x $y $layer]
        }
    }
    return [list none 0 0 none]
}
set max_level [[$tech findLayer [setting MAX_ROUTING_LAYER]] getRoutingLevel]
set misplaced {}
set high {}
set count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    switch -glob $name {
        in_*   { set want west }
        out_*  { set want east }
        ring_* { set want south }
        default { set want north }
    }
    lassign [edge_of $bterm] side x y layer
    incr count
    if {$side ne $want} {
        lappend misplaced "$name on $side"
    }
    if {$layer eq "none" || [[$tech findLayer $layer] getRoutingLevel] > $max_level} {
        lappend high "$name on $layer"
    }
    # Hold the west pins to the field between the west pairs and the north and south pins to their gaps
    if {$want eq "west" && ($y <= [[[bank 7] getBBox] yMax] || $y >= [[[bank 6] getBBox] yMin])} {
        lappend misplaced "$name outside the west field"
    }
    if {$want in {north south}} {
        foreach inst $macros {
            set b [$inst getBBox]
            set touches [expr {$want eq "north" ? [$b yMax] == [$core yMax] : [$b yMin] == [$core yMin]}]
            if {$touches && $x >= [$b xMin] && $x <= [$b xMax]} {
                lappend misplaced "$name behind [$inst getName]"
            }
        }
    }
}
report [expr {[llength $misplaced] == 0}] "pin sides" "$count pins, misplaced: [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] {, }] : {none}}]"
report [expr {[llength $high] == 0}] "pin layers" "at or below [setting MAX_ROUTING_LAYER]: [expr {[llength $high] ? [join [lrange $high 0 9] {, }] : {all}}]"

puts "Routing layers"
set min_level [[$tech findLayer [setting MIN_ROUTING_LAYER]] getRoutingLevel]
report [expr {[setting MAX_ROUTING_LAYER] eq "Metal5" && $min_level >= 1 && $min_level <= 2}] "signal layers" \
    "[setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], with Metal1 for pin access"
report [expr {[[$tech findLayer [setting IO_PLACER_H]] getRoutingLevel] <= $max_level && [[$tech findLayer [setting IO_PLACER_V]] getRoutingLevel] <= $max_level}] \
    "pin placer layers" "[setting IO_PLACER_H] and [setting IO_PLACER_V]"
set supply_layers {}
set supply_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL"} {
                dict set supply_layers [[$box getTechLayer] getName] 1
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict set supply_pins [[$box getTechLayer] getName] 1
            }
        }
    }
}
report [expr {![dict exists $supply_layers TopMetal2] && [dict exists $supply_layers Metal5] && [dict exists $supply_layers TopMetal1]}] "grid layers" \
    "straps on [lsort [dict keys $supply_layers]]"
report [expr {[dict keys $supply_pins] eq {TopMetal1}}] "supply pins" "on [lsort [dict keys $supply_pins]]"

puts "Scan"
# Follow a net forward through buffers and inverters to the pins it reaches
proc reached {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set inputs 0
            set output ""
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal]} {
                    incr inputs
                }
                if {[$pin isOutputSignal]} {
                    set output $pin
                }
            }
            if {$inputs == 1 && $output ne "" && [$output getNet] ne "NULL" && [$inst findITerm SCD] eq "NULL"} {
                lappend nets [$output getNet]
            } else {
                lappend found [list pin $iterm]
            }
        }
    }
    return $found
}

# Follow a net back through buffers, inverters and clock gates to its source
proc source_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return none
        }
        set inst [$driver getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                lappend inputs $pin
            }
        }
        if {[llength $inputs] != 1 || [$inst findITerm SCD] ne "NULL"} {
            return [list cell $inst]
        }
        set net [[lindex $inputs 0] getNet]
    }
    return none
}

# Sort the flip-flops and clock gates
# Spare flip-flops (spare_*) are left out, since they are tied off scan_en and the chains on purpose.
set flops {}
set plain {}
set gates {}
set spares 0
foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[$inst findITerm GCLK] ne "NULL"} {
        lappend gates $inst
    } elseif {[string match spare_* [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
        incr spares
    } elseif {[$inst findITerm SCD] ne "NULL"} {
        lassign [source_of [[$inst findITerm CLK] getNet]] kind clock
        dict set flops $inst [expr {$kind eq "port" ? $clock : "none"}]
    } elseif {[regexp {^sg13g2_df} $name]} {
        lappend plain $inst
    }
}
report [expr {[llength $plain] == 0}] "scan flip-flops" "[dict size $flops] scan flip-flops, [llength $plain] plain ones, $spares spares"
set unclocked {}
dict for {inst clock} $flops {
    if {$clock ni {clk ring_clk}} {
        lappend unclocked [$inst getName]
    }
}
report [expr {[llength $unclocked] == 0}] "clock domains" "[llength $unclocked] flip-flops clocked by neither clk nor ring_clk"

# Check the scan enable tree
set enable_pins {}
foreach item [reached [[$block findBTerm scan_en] getNet]] {
    lassign $item kind pin
    if {$kind eq "pin"} {
        dict set enable_pins $pin 1
    }
}
set missing 0
foreach inst [concat [dict keys $flops] $gates] {
    if {![dict exists $enable_pins [$inst findITerm SCE]]} {
        incr missing
    }
}
report [expr {$missing == 0}] "scan enable" "$missing of [expr {[dict size $flops] + [llength $gates]}] scan flip-flops and clock gates miss scan_en"
set fanout [llength [[[$block findBTerm scan_en] getNet] getITerms]]
report [expr {$fanout <= 8}] "scan enable tree" "scan_en drives $fanout pins before its buffer tree"

# Trace the chains from scan_in to scan_out
proc first_stage {inst flops} {
    lassign [source_of [[$inst findITerm D] getNet]] kind driver
    if {$kind ne "cell"} {
        return 1
    }
    if {[[$driver getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
        return 1
    }
    return [expr {[dict exists $flops $driver] && [dict get $flops $driver] ne [dict get $flops $inst]}]
}
set chains [setting SCAN_CHAINS]
set seen {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set want [expr {$chain == $chains - 1 ? "ring_clk" : "clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    set problem ""
    while {$problem eq ""} {
        if {$net eq "NULL"} {
            set problem "broken after [llength $members] flip-flops"
            break
        }
        set next {}
        set ends 0
        foreach item [reached $net] {
            lassign $item kind what
            if {$kind eq "port" && $what eq "scan_out\[$chain\]"} {
                set ends 1
            } elseif {$kind eq "pin" && [[$what getMTerm] getName] eq "SCD"} {
                lappend next [$what getInst]
            }
        }
        if {$ends && [llength $next] == 0} {
            break
        }
        if {[llength $next] == 0} {
            set problem "broken after [llength $members] flip-flops"
            break
        }
        if {[llength $next] > 1 || $ends} {
            set problem "branches after [llength $members] flip-flops"
            break
        }
        set inst [lindex $next 0]
        if {[dict exists $seen $inst]} {
            set problem "meets [$inst getName] a second time"
            break
        }
        dict set seen $inst $chain
        lappend members $inst
        if {[dict get $flops $inst] ne $want} {
            set problem "holds [$inst getName] of [dict get $flops $inst]"
        }
        set net [[$inst findITerm Q] getNet]
    }
    if {$problem eq "" && [llength $members] == 0} {
        set problem "is empty"
    }
    if {$problem eq "" && [first_stage [lindex $members end] $flops]} {
        set problem "ends on [[lindex $members end] getName], which may be a synchronizer's first stage"
    }
    report [expr {$problem eq ""}] "chain $chain" [expr {$problem eq "" ? "[llength $members] $want flip-flops" : $problem}]
}
set outside [expr {[dict size $flops] - [dict size $seen]}]
report [expr {$outside == 0}] "chain cover" "$outside of [dict size $flops] scan flip-flops in no chain"

puts "check_floorplan: [expr {$failures ? "$failures failed" : "all passed"}]"
exit [expr {$failures ? 1 : 0}]
