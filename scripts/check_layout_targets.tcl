# Layout targets of sea_spike

set failures 0

# Print one finding and count a failure
proc report {ok name detail} {
    global failures
    if {!$ok} {
        incr failures
    }
    puts [format "%-5s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# Read the routed layout and the slow corner
puts "Reading $::env(CHECK_DEF)"
read_lef $::env(FLOW_PLATFORM)/lef/sg13g2_tech.lef
read_lef $::env(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef
foreach lef $::env(FLOW_SRAM_LEFS) {
    read_lef $lef
}
read_liberty $::env(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(FLOW_SRAM_SLOW_LIBS) {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the aged functional mode on the flow's extracted wires
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
puts "Reading $::env(CHECK_SPEF)"
read_spef $::env(CHECK_SPEF)
puts "Timing at the slow corner"

# Map the register and memory clock pins to the timer's pins
set timer_pin {}
foreach pin [all_registers -clock_pins] {
    dict set timer_pin [sta::sta_to_db_pin $pin] $pin
}

# Read a clock pin's late arrival
proc arrival {iterm} {
    global timer_pin
    return [get_property [dict get $timer_pin $iterm] arrival_max_rise]
}

puts "Clock tree"
# Insertion delay and skew over registers and memories
set insertion_limit 3.0
set skew_limit 0.6
foreach clock [all_clocks] {
    set arrivals [lmap pin [all_registers -clock $clock -clock_pins] {get_property $pin arrival_max_rise}]
    if {[llength $arrivals] == 0} {
        report 0 "tree of [get_full_name $clock]" "no sinks found"
        continue
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    report [expr {$latest <= $insertion_limit}] "insertion of [get_full_name $clock]" \
        [format "%.3f to %.3f ns over %d sinks, limit %.1f ns" $earliest $latest [llength $arrivals] $insertion_limit]
    report [expr {$latest - $earliest <= $skew_limit}] "skew of [get_full_name $clock]" \
        [format "%.3f ns, limit %.1f ns" [expr {$latest - $earliest}] $skew_limit]
}

# Find the driver of a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# List the tree cells above a clock pin, nearest first
proc ancestors {iterm} {
    set found {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [set driver [net_driver $net]] ne ""} {
        set inst [$driver getInst]
        lappend found $inst
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $found
}

# Memory clocks against their capture registers
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set clock_pin ""
    set captures {}
    foreach iterm [$macro getITerms] {
        if {[$iterm getNet] eq "NULL"} {
            continue
        }
        if {[$iterm isInputSignal] && [dict exists $timer_pin $iterm]} {
            set clock_pin $iterm
        }
        if {[$iterm isOutputSignal]} {
            foreach load [[$iterm getNet] getITerms] {
                if {$load ne $iterm && [[$load getInst] findITerm CLK] ne "NULL"} {
                    lappend captures [[$load getInst] findITerm CLK]
                }
            }
        }
    }
    if {$clock_pin eq "" || [llength $captures] == 0} {
        report 0 "memory [$macro getName]" "no clock pin or no capture registers"
        continue
    }
    # Count the tree levels of the memory clock that not all its registers share
    set memory_path [lreverse [ancestors $clock_pin]]
    set shared [llength $memory_path]
    foreach clock $captures {
        set path [lreverse [ancestors $clock]]
        set common 0
        while {$common < min($shared, [llength $path]) && [lindex $path $common] eq [lindex $memory_path $common]} {
            incr common
        }
        set shared $common
    }
    set arrival [arrival $clock_pin]
    set earliest [tcl::mathfunc::min {*}[lmap clock $captures {arrival $clock}]]
    set unshared [expr {[llength $memory_path] - $shared}]
    report [expr {$arrival <= $earliest && $unshared <= 1}] "memory clock" [format "%s at %.3f ns, capture registers from %.3f ns, %d of %d tree levels own to the memory" \
        [$macro getName] $arrival $earliest $unshared [llength $memory_path]]
}

puts "Capture registers"
# Each memory output straight into one register at the pin
# The limit spans the 10 um halo, two rows and the width of a scan flip-flop.
set reach_limit 35.0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set outputs 0
    set indirect 0
    set farthest 0.0
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        incr outputs
        set loads [lsearch -all -inline -not -exact [[$iterm getNet] getITerms] $iterm]
        set load [lindex $loads 0]
        if {[llength $loads] != 1 || [[$load getMTerm] getName] ne "D"} {
            incr indirect
            continue
        }
        set pin [$iterm getBBox]
        set data [$load getBBox]
        set distance [expr {double(abs([$pin xMin] - [$data xMin]) + abs([$pin yMin] - [$data yMin])) / $dbu}]
        set farthest [expr {max($farthest, $distance)}]
    }
    report [expr {$outputs > 0 && $indirect == 0 && $farthest <= $reach_limit}] "capture of [$macro getName]" \
        [format "%d outputs, %d not straight into one register, farthest register input %.1f um away, limit %.0f um" \
        $outputs $indirect $farthest $reach_limit]
}

puts "Clock trunks"
# Sort the clock nets into trunks and leaves from the clock ports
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
set trunks {}
set nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend nets [[$block findBTerm [get_full_name $source]] getNet]
    }
}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set outputs {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [set output [tree_output $iterm]] ne "" && [$output getNet] ne "NULL"} {
            lappend outputs [$output getNet]
        }
    }
    if {[llength $outputs]} {
        lappend trunks $net
        lappend nets {*}$outputs
    }
}

# Measure each trunk's wire by layer and width
# Wire below Metal4 or at the layer's own width counts only where it reaches a pin: no piece may be longer than the access limit.
set access_limit 5.0
set tech [[ord::get_db] getTech]
set upper {}
foreach layer {Metal4 Metal5} {
    dict set upper $layer [expr {2 * [[$tech findLayer $layer] getWidth]}]
}
set good 0.0
set other 0.0
set worst {0.0 none}
set bare 0
foreach net $trunks {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getBTerms]] == 0} {
            incr bare
        }
        continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia]} {
                continue
            }
            set layer [[$piece cget -layer] getName]
            set width [expr {min([$shape getDX], [$shape getDY])}]
            set length [expr {double(max([$shape getDX], [$shape getDY])) / $dbu}]
            if {[dict exists $upper $layer] && $width >= [dict get $upper $layer]} {
                set good [expr {$good + $length}]
            } else {
                set other [expr {$other + $length}]
                if {$length > [lindex $worst 0]} {
                    set worst [list $length "[$net getName] on $layer"]
                }
            }
        }
    }
}
report [expr {[llength $trunks] > 0 && $bare == 0}] "trunks routed" "[llength $trunks] nets above the leaf buffers, $bare without wire"
report [expr {[lindex $worst 0] <= $access_limit}] "trunk layers and width" [format \
    "%.0f um on Metal4 and Metal5 at double width, %.0f um elsewhere in pieces of at most %.1f um (%s), limit %.1f um" \
    $good $other {*}$worst $access_limit]

puts "Hold buffers"
# Share of the cell area in hold buffers
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match "sg13g2_fill*" [$master getName]]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold\d+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
}
set hold_limit 8.0
set share [expr {100.0 * $hold_area / $cell_area}]
report [expr {$share < $hold_limit}] "hold buffer area" [format "%.0f of %.0f um2, %.2f%%, limit %.0f%%" $hold_area $cell_area $share $hold_limit]

puts "check_layout_targets: [expr {$failures ? "$failures failed" : "all passed"}]"
exit [expr {$failures ? 1 : 0}]
