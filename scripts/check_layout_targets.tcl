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

# Check the inputs
foreach name {CHECK_DEF CHECK_SPEF CHECK_SDC FLOW_PLATFORM FLOW_SRAM_LEFS FLOW_SRAM_SLOW_LIBS} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "check_layout_targets: $name is not set"
    }
}
foreach file [concat $::env(CHECK_DEF) $::env(CHECK_SPEF) $::env(CHECK_SDC) $::env(FLOW_SRAM_LEFS) $::env(FLOW_SRAM_SLOW_LIBS)] {
    if {![file readable $file]} {
        error "check_layout_targets: can't read $file"
    }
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

# Find the nets with loads that the SPEF lacks
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} $annotation -> unannotated partial]} {
    error "check_layout_targets: can't read the parasitic annotation report"
}
set estimated {}
foreach line [split [string trim $unannotated \n] \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
        error "check_layout_targets: can't parse the annotation line '$line'"
    }
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend estimated [$net getName]
    }
}

# Estimate those nets from placement
# A net that the SPEF lacks, such as a new net in a damaged copy, would be timed as bare pins. Every net is
# estimated and the SPEF is read again over the estimates, so that only the missing nets keep them.
if {[llength $estimated]} {
    puts "Estimating [llength $estimated] nets that the SPEF lacks from placement: [join [lrange $estimated 0 4] {, }]"
    source $::env(FLOW_PLATFORM)/setRC.tcl
    estimate_parasitics -placement
    read_spef $::env(CHECK_SPEF)
}
puts "Parasitics: [llength $estimated] nets with loads estimated, the rest from the SPEF, $partial of them without some of their pins"
puts "Timing at the slow corner"

puts "Clock tree"
# List each memory's clock pins that carry a clock
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories $inst
    }
}
set memory_clock_pins {}
foreach macro $memories {
    foreach pin [get_pins -of_objects [get_cells [$macro getName]]] {
        if {[get_property $pin is_clock] && [llength [get_property $pin clocks]]} {
            lappend memory_clock_pins $pin
        }
    }
}

# Gather the sinks of each clock
# The timer counts the SRAM clock pins among the registers, and a memory clock pin that it leaves out is
# added. It does not count the clock gates, whose clock pins are nodes of the tree, not sinks.
set sinks {}
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set pins [all_registers -clock $clock -clock_pins]
    set members {}
    foreach pin $pins {
        dict set members $pin 1
    }
    set memory_sinks 0
    foreach pin $memory_clock_pins {
        if {[lsearch -exact [lmap each [get_property $pin clocks] {get_full_name $each}] $name] < 0} {
            continue
        }
        incr memory_sinks
        if {![dict exists $members $pin]} {
            puts "$name: adding memory clock pin [get_full_name $pin], which the timer does not list"
            lappend pins $pin
        }
    }
    dict set sinks $name $pins
    puts "$name: [llength $pins] sinks, $memory_sinks of them memory clock pins"
}

# Every register and memory on a clock
set counted {}
dict for {name pins} $sinks {
    foreach pin $pins {
        dict set counted $pin 1
    }
}
set registers [all_registers -clock_pins]
set unclocked {}
foreach pin $registers {
    if {![dict exists $counted $pin]} {
        lappend unclocked [get_full_name $pin]
    }
}
set missing {}
foreach macro $memories {
    set found 0
    foreach pin [get_pins -of_objects [get_cells [$macro getName]]] {
        if {[dict exists $counted $pin]} {
            set found 1
        }
    }
    if {!$found} {
        lappend missing [$macro getName]
    }
}
set absent [concat $missing $unclocked]
report [expr {[llength $memories] > 0 && [llength $absent] == 0}] "clock sinks" [format \
    "%d of %d register clock pins on a clock, %d of %d memories with a clock pin among the sinks%s" \
    [expr {[llength $registers] - [llength $unclocked]}] [llength $registers] \
    [expr {[llength $memories] - [llength $missing]}] [llength $memories] \
    [expr {[llength $absent] ? " (not counted: [join [lrange $absent 0 2] {, }])" : ""}]]

# Map the register and memory clock pins to the timer's pins
set timer_pin {}
foreach pin [concat $registers [dict keys $counted]] {
    dict set timer_pin [sta::sta_to_db_pin $pin] $pin
}

# Read a clock pin's late arrival
proc arrival {iterm} {
    global timer_pin
    return [get_property [dict get $timer_pin $iterm] arrival_max_rise]
}

# Insertion delay and skew over registers and memories
set insertion_limit 3.0
set skew_limit 0.6
dict for {name pins} $sinks {
    if {[llength $pins] == 0} {
        report 0 "tree of $name" "no sinks found"
        continue
    }
    set arrivals [lsort -real -index 0 [lmap pin $pins {list [get_property $pin arrival_max_rise] [get_full_name $pin]}]]
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    report [expr {$latest <= $insertion_limit}] "insertion of $name" \
        [format "%.3f to %.3f ns over %d sinks, latest at %s, limit %.1f ns" $earliest $latest [llength $pins] $latest_pin $insertion_limit]
    report [expr {$latest - $earliest <= $skew_limit}] "skew of $name" \
        [format "%.3f ns from %s to %s, limit %.1f ns" [expr {$latest - $earliest}] $earliest_pin $latest_pin $skew_limit]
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

# Follow a net to the flip-flop that captures it
# Each net on the way must have one load, a gate of one output or the D pin of a flip-flop. Returns the
# driver and load of each net in turn, ending at the D pin, and an empty reason, or no pins and the
# reason where the net takes another shape.
proc capture_pins {net} {
    set pins {}
    for {set cells 0} {$cells <= 8} {incr cells} {
        set driver [lindex [$net getBTerms] 0]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            return [list {} "[$net getName] has [llength $loads] loads"]
        }
        if {$cells > 0 && [llength [$net getBTerms]]} {
            return [list {} "[$net getName] also reaches a port"]
        }
        set load [lindex $loads 0]
        lappend pins $driver $load
        set inst [$load getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            if {[[$load getMTerm] getName] ne "D"} {
                return [list {} "[$inst getName] is reached at [[$load getMTerm] getName]"]
            }
            return [list $pins ""]
        }
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend outputs $iterm
            }
        }
        if {[[$inst getMaster] isBlock] || [llength $outputs] != 1} {
            return [list {} "[$inst getName] is no flip-flop and no gate of one output"]
        }
        set net [[lindex $outputs 0] getNet]
    }
    return [list {} "more than eight cells before a flip-flop"]
}

# Measure the distance between two pins
proc pin_distance {from to} {
    global dbu
    set a [$from getBBox]
    set b [$to getBBox]
    return [expr {double(abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])) / $dbu}]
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
            set pins [lindex [capture_pins [$iterm getNet]] 0]
            if {[llength $pins]} {
                lappend captures [[[lindex $pins end] getInst] findITerm CLK]
            }
        }
    }
    if {$clock_pin eq "" || [llength $captures] == 0} {
        report 0 "memory clock" "[$macro getName] has no clock pin or no capture registers"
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
# Each memory output through its capture gates into one register at the pin
# A register straight at its pin lies across the 10 um halo, within two rows, and within the width of a
# scan flip-flop along the row: 10 + 2 x 3.78 + 16.8 = 34.4 um, so 35 um. That was the whole limit while
# every output drove its register's D pin alone, and it still holds the coefficient memory. The two-cycle
# memories reach their registers through the gates of the capture enable, so a chain is now measured
# along its nets, from the pin through each gate to the D pin. Each gate sits beside the D pin and the
# chain runs out over it and back, which adds twice the widest gate in use (sg13g2_a21o_1, 3.36 um):
# 7 um a gate, 49 um for the usual two.
set straight_limit 35.0
set gate_allowance 7.0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set outputs 0
    set broken {}
    set worst {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        incr outputs
        lassign [capture_pins [$iterm getNet]] pins reason
        if {![llength $pins]} {
            lappend broken "[$iterm getName /]: $reason"
            continue
        }
        set length 0.0
        foreach {driver load} $pins {
            set length [expr {$length + [pin_distance $driver $load]}]
        }
        set gates [expr {[llength $pins] / 2 - 1}]
        set limit [expr {$straight_limit + $gates * $gate_allowance}]
        if {$worst eq "" || $length - $limit > [lindex $worst 0] - [lindex $worst 1]} {
            set worst [list $length $limit $gates]
        }
    }
    lassign [expr {$worst eq "" ? [list 0.0 $straight_limit 0] : $worst}] length limit gates
    report [expr {$outputs > 0 && [llength $broken] == 0 && $length <= $limit}] "capture of [$macro getName]" \
        [format "%d outputs, %d not through gates of one load into one register%s, nearest the limit %.1f um through %d gates, limit %.0f um" \
        $outputs [llength $broken] [expr {[llength $broken] ? " ([lindex $broken 0])" : ""}] $length $gates $limit]
}

puts "West port registers"
# Find the register that drives an output port through buffers and inverters
proc port_register_pin {bterm} {
    set net [$bterm getNet]
    for {set cells 0} {$cells <= 8} {incr cells} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            return $driver
        }
        set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# Each west pin's register at the pin
# The 35 registers take the free sites nearest their pins, each with 18.7 um of row for its flip-flop
# and buffer, 2,470 um2 in all. Filled nearest first in front of the 28.8 um of pins, that area reaches
# r = 37 um into the core (r^2 + 28.8 r = 2,470). The limit adds the 10 um margin to the core, one
# flip-flop width for the register pin at its far end, and one more because rows fill by whole cells:
# 10 + 37 + 2 x 16.8 = 80.6 um, so 81 um.
set west_limit 81.0
set west_pins 0
set missing {}
set far {}
set farthest {0.0 none}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^in_(data\[\d+\]|valid|sweep|ready)$} $name]} {
        continue
    }
    incr west_pins
    if {$name eq "in_ready"} {
        set register [port_register_pin $bterm]
    } else {
        set register [lindex [capture_pins [$bterm getNet]] 0 end]
    }
    if {$register eq "" || ![string match u_ingress_history.u_ingress.u_west_port.* [[$register getInst] getName]]} {
        lappend missing $name
        continue
    }
    set distance [pin_distance $bterm $register]
    if {$distance > [lindex $farthest 0]} {
        set farthest [list $distance $name]
    }
    if {$distance > $west_limit} {
        lappend far $name
    }
}
report [expr {$west_pins == 35 && [llength $missing] == 0 && [llength $far] == 0}] "west port registers" [format \
    "%d of 35 pins, %d without a west port register behind them%s, farthest register %.1f um from %s, %d beyond the limit of %.0f um%s" \
    $west_pins [llength $missing] [expr {[llength $missing] ? " ([join [lrange $missing 0 2] {, }])" : ""}] \
    {*}$farthest [llength $far] $west_limit [expr {[llength $far] ? " ([join [lrange $far 0 2] {, }])" : ""}]]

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
# Every piece on Metal4 and Metal5 must be double width, jogs included. Below Metal4 a piece may only
# reach a pin: a stack from a Metal1 pin up to Metal4 needs Metal2 and Metal3 only to step to the next
# free track of the layer above, which a stack over the pin's own cell finds within one row height.
set tech [[ord::get_db] getTech]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set access_limit $row_height
set upper {}
foreach layer {Metal4 Metal5} {
    dict set upper $layer [expr {2 * [[$tech findLayer $layer] getWidth]}]
}
set good 0.0
set narrow 0.0
set narrow_pieces 0
set worst_narrow {0.0 none}
set access 0.0
set worst_access {0.0 none}
set bare {}
foreach net $trunks {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getBTerms]] == 0} {
            lappend bare [$net getName]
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
            if {[dict exists $upper $layer]} {
                if {$width >= [dict get $upper $layer]} {
                    set good [expr {$good + $length}]
                } else {
                    set narrow [expr {$narrow + $length}]
                    incr narrow_pieces
                    if {$length > [lindex $worst_narrow 0]} {
                        set worst_narrow [list $length "[$net getName] on $layer"]
                    }
                }
            } else {
                set access [expr {$access + $length}]
                if {$length > [lindex $worst_access 0]} {
                    set worst_access [list $length "[$net getName] on $layer"]
                }
            }
        }
    }
}
report [expr {[llength $trunks] > 0 && [llength $bare] == 0}] "trunks routed" \
    "[llength $trunks] nets above the leaf buffers, [llength $bare] without wire[expr {[llength $bare] ? " ([join [lrange $bare 0 2] {, }])" : ""}]"
report [expr {$narrow_pieces == 0}] "trunk width" [format \
    "%.0f um on Metal4 and Metal5 at double width, %d pieces there at single width (%.1f um, longest %.1f um, %s)" \
    $good $narrow_pieces $narrow {*}$worst_narrow]
report [expr {[lindex $worst_access 0] <= $access_limit}] "trunk pin access" [format \
    "%.0f um below Metal4 in pieces of at most %.2f um (%s), limit %.2f um, one row" \
    $access {*}$worst_access $access_limit]

puts "Hold buffers"
# Share of the cell area in hold buffers
# The repair names its buffers hold<N> after the clock tree and after global and detailed routing alike. It
# also turns some buffers of other names into delay cells, which count in full.
set hold_pattern {^hold\d+$}
set cell_area 0.0
set named 0
set named_area 0.0
set delays 0
set delay_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match "sg13g2_fill*" [$master getName]]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp $hold_pattern [$inst getName]]} {
        incr named
        set named_area [expr {$named_area + $area}]
    } elseif {[string match "sg13g2_dlygate*" [$master getName]]} {
        incr delays
        set delay_area [expr {$delay_area + $area}]
    }
}
puts [format "%d cells named like %s with %.0f um2, and %d delay cells of other names with %.0f um2" \
    $named $hold_pattern $named_area $delays $delay_area]

# Fail where no name matches
# A repair that inserts nothing at two corners is unlikely here, and a count of zero more likely means that
# the buffers are named differently.
set hold_limit 8.0
set hold_area [expr {$named_area + $delay_area}]
set share [expr {100.0 * $hold_area / $cell_area}]
if {$named == 0} {
    report 0 "hold buffer area" [format "no cell is named like %s, so the hold buffers were not found, limit %.0f%%" $hold_pattern $hold_limit]
} else {
    report [expr {$share < $hold_limit}] "hold buffer area" [format "%.0f of %.0f um2, %.2f%%, limit %.0f%%" $hold_area $cell_area $share $hold_limit]
}

puts "check_layout_targets: [expr {$failures ? "$failures failed" : "all passed"}]"
exit [expr {$failures ? 1 : 0}]
