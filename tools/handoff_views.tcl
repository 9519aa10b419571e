# Hand-off views of sea_spike

# Stop with a finding
proc stop {message} {
    puts "handoff: FAIL $message"
    exit 1
}

# Read a setting from the environment
proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        stop "$name is not set"
    }
    return $::env($name)
}

# Read a file name from the environment
proc input_file {name} {
    set path [setting $name]
    if {![file isfile $path]} {
        stop "$name names $path, which does not exist"
    }
    return $path
}

# Read a whole file
proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

set view [setting HANDOFF_VIEW]
if {$view ni {timing abstract sdc}} {
    stop "HANDOFF_VIEW is $view, not timing, abstract or sdc"
}
set output [setting HANDOFF_OUTPUT]
set database [input_file HANDOFF_ODB]
file delete -force $output

# Abstract LEF from the database alone
# The chip may route over the block on TopMetal2 only, so Metal1 to Metal5 are blocked over the whole die.
# TopMetal1 holds nothing but the supply straps, so it keeps the detailed abstract's shapes, which are
# the straps' ends beyond the pins, and stays open between the straps for the chip's vias.
if {$view eq "abstract"} {
    puts "handoff: reading $database"
    read_db $database
    set block [ord::get_db_block]
    set detailed [file join [setting HANDOFF_WORK] sea_spike.detailed.lef]
    set blocked [file join [setting HANDOFF_WORK] sea_spike.blocked.lef]
    puts "handoff: writing the detailed and the blocked abstract"
    write_abstract_lef $detailed
    write_abstract_lef -bloat_occupied_layers $blocked
    foreach path [list $detailed $blocked] {
        if {![file isfile $path] || [file size $path] == 0} {
            stop "the abstract $path came out empty"
        }
    }

    # Split an abstract at its obstructions
    set parts {}
    foreach path [list $detailed $blocked] {
        set text [read_text $path]
        if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $text whole inner]} {
            stop "$path has no OBS section"
        }
        set layers {}
        set layer ""
        foreach line [split [string range $text {*}$inner] "\n"] {
            if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
                continue
            }
            if {$layer eq "" || ![regexp {^\s*RECT\s} $line]} {
                stop "$path: unexpected line in OBS: $line"
            }
            dict lappend layers $layer [string trim $line]
        }
        lappend parts [list $text $whole $layers]
    }
    lassign [lindex $parts 0] - - detailed_layers
    lassign [lindex $parts 1] text whole blocked_layers

    # Keep the blocked layers below TopMetal1 and the strap ends on it
    set die [$block getDieArea]
    set die_rect [format "RECT  0 0 %g %g ;" [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}]]
    set wanted {Metal1 Metal2 Metal3 Metal4 Metal5}
    set obstructions "  OBS\n"
    foreach layer $wanted {
        if {![dict exists $blocked_layers $layer] || [dict get $blocked_layers $layer] ne [list $die_rect]} {
            stop "the blocked abstract does not cover the die on $layer"
        }
        append obstructions "    LAYER $layer ;\n     $die_rect\n"
    }
    set others [lsearch -all -inline -not -regexp [dict keys $blocked_layers] {^(Metal[1-5]|TopMetal1)$}]
    if {[llength $others]} {
        stop "the blocked abstract has obstructions on [join $others {, }]"
    }
    if {[dict exists $detailed_layers TopMetal1]} {
        append obstructions "    LAYER TopMetal1 ;\n"
        foreach rect [dict get $detailed_layers TopMetal1] {
            append obstructions "     $rect\n"
        }
    }
    append obstructions "  END\n"
    set text [string replace $text {*}$whole "\n$obstructions"]
    set channel [open $output w]
    puts -nonewline $channel $text
    close $channel

    # See the size, every pin, and supply pins on TopMetal1 alone
    if {![regexp {MACRO sea_spike\s.*?SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
        stop "the abstract LEF has no MACRO sea_spike with a SIZE"
    }
    set missing {}
    foreach bterm [$block getBTerms] {
        if {[string first "PIN [$bterm getName]\n" $text] < 0} {
            lappend missing [$bterm getName]
        }
    }
    if {[llength $missing]} {
        stop "the abstract LEF lacks the pins [join $missing {, }]"
    }
    foreach supply {VDD VSS} {
        if {![regexp "\n  PIN $supply\n(.*?)\n  END $supply\n" $text -> pin]} {
            stop "the abstract LEF has no pin $supply"
        }
        set layers [lsort -unique [regexp -all -inline {LAYER \S+} $pin]]
        set straps [regexp -all {RECT } $pin]
        if {$layers ne [list "LAYER TopMetal1"] || $straps == 0} {
            stop "the supply pin $supply has [join $layers {, }] with $straps shapes, not TopMetal1 straps alone"
        }
        puts "handoff: $supply has $straps straps on TopMetal1"
    }
    if {[string first "LAYER TopMetal2" $text] >= 0} {
        stop "the abstract LEF has shapes on TopMetal2, which belongs to the chip"
    }
    set top_rects [expr {[dict exists $detailed_layers TopMetal1] ? [llength [dict get $detailed_layers TopMetal1]] : 0}]
    puts "handoff: obstructions over the die on [join $wanted {, }], $top_rects strap ends on TopMetal1"
    puts "handoff: PASS abstract LEF of $width x $height um with [llength [$block getBTerms]] pins"
    exit 0
}

# Load every corner for the constraints
if {$view eq "sdc"} {
    set corners [setting HANDOFF_CORNERS]
    define_corners {*}$corners
    puts "handoff: reading $database"
    read_db $database
    foreach corner $corners {
        foreach library [setting HANDOFF_LIBS_$corner] {
            if {![file isfile $library]} {
                stop "the Liberty file $library of the $corner corner does not exist"
            }
            read_liberty -corner $corner $library
        }
    }
    foreach corner $corners {
        set parasitics [input_file HANDOFF_SPEF_$corner]
        puts "handoff: $corner corner on the parasitics of $parasitics"
        read_spef -corner $corner $parasitics
    }
}

# Load one corner for a timing view, late and early from the derated copies
# The model writer sums its arcs without the session's derates, so the derates are folded into copies
# of the corner's libraries and parasitics, the late ones for max timing and the early ones for min.
# A view made with several corners loaded would take the slow corner's clock-to-output at the fast
# corner too, which hides hold misses at the chip.
if {$view eq "timing"} {
    set corner [setting HANDOFF_CORNER]
    set copies [setting HANDOFF_DERATED]
    puts "handoff: reading $database"
    read_db $database
    foreach side {late early} {
        set libraries($side) [split [string trim [read_text [file join $copies $side libraries]]] "\n"]
        foreach library $libraries($side) {
            if {![file isfile $library]} {
                stop "the Liberty file $library does not exist"
            }
            read_liberty $library
        }
        set parasitics($side) [file join $copies $side parasitics.spef]
        if {![file isfile $parasitics($side)]} {
            stop "the parasitics $parasitics($side) do not exist"
        }
        puts "handoff: $side times of the $corner corner on [llength $libraries($side)] libraries and $parasitics($side)"
        read_spef -name $side $parasitics($side)
    }
    define_scene $corner -liberty_min $libraries(early) -liberty_max $libraries(late) -spef_min early -spef_max late
}

# Drop the port drivers from a timing view's constraints
# The timing model counts the driving cell of clk into every arc, and the chip adds its own driver,
# so the view is written from a copy of the constraints without set_driving_cell.
set mode [setting SIGNOFF_MODE]
set constraints [input_file HANDOFF_SDC]
if {$view eq "timing"} {
    set kept {}
    set dropped 0
    foreach line [split [string map [list "\\\n" " "] [read_text $constraints]] "\n"] {
        if {[regexp {^\s*set_driving_cell\s} $line]} {
            incr dropped
            continue
        }
        lappend kept $line
    }
    set model_constraints [file join [setting HANDOFF_WORK] sea_spike_${corner}_$mode.model.sdc]
    set channel [open $model_constraints w]
    puts $channel [join $kept "\n"]
    close $channel
    puts "handoff: $dropped set_driving_cell lines of $constraints left out of $model_constraints"
    set constraints $model_constraints
}

# Read the mode's constraints behind the built tree
puts "handoff: mode $mode"
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# Take the derates out of the session, since the copies carry them
# The parasitics are read again because the timer keeps the nets' reduced models from the arrivals that
# the constraints asked for.
if {$view eq "timing"} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    foreach side {late early} {
        read_spef -name $side $parasitics($side)
    }
    puts "handoff: session derates set to 1.0, the copies carry [string trim [read_text [file join $copies comment]]]"
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write the mode's constraints as the timer resolved them
if {$view eq "sdc"} {
    write_sdc -digits 4 $output
    if {![file isfile $output] || [file size $output] == 0} {
        stop "the constraints came out empty"
    }
    set text [read_text $output]
    foreach clock [all_clocks] {
        if {[string first "create_clock -name [get_full_name $clock] " $text] < 0} {
            stop "the constraints lack the clock [get_full_name $clock]"
        }
    }
    if {[string first "set_timing_derate" $text] < 0} {
        stop "the constraints lack the derates"
    }
    puts "handoff: PASS constraints of mode $mode, [llength [split $text "\n"]] lines"
    exit 0
}

# Write one corner and mode as a timing model, and name the derates that it carries
puts "handoff: writing the timing model of the $corner corner, mode $mode"
write_timing_model -scene $corner -library_name sea_spike_${corner}_$mode -cell_name sea_spike $output
if {![file isfile $output] || [file size $output] == 0} {
    stop "the timing model came out empty"
}
set text [read_text $output]
set comment [string trim [read_text [file join $copies comment]]]
if {![regsub {comment : "[^"]*";} $text "comment : \"$comment\";" text]} {
    stop "the timing model has no library comment to name its derates in"
}
set channel [open $output w]
puts -nonewline $channel $text
close $channel

# See every port timed in the model
# Clock ports carry the tree's latency, and ports held by case analysis (scan_en and test_mode in the
# functional modes) carry nothing.
set cell_start [string first "cell (\"sea_spike\")" $text]
if {$cell_start < 0} {
    stop "the timing model has no cell sea_spike"
}
set untimed {}
set held {}
set timed 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pin [sta::find_pin $name]
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        lappend held $name
        continue
    }
    set start [string first "pin(\"$name\")" $text $cell_start]
    if {$start < 0} {
        lappend untimed $name
        continue
    }
    set next [string first "pin(\"" $text [expr {$start + 1}]]
    if {$next < 0} {
        set next [string length $text]
    }
    set group [string range $text $start $next]
    set wanted timing_type
    if {[sta::is_clock_src $pin]} {
        set wanted max_clock_tree_path
    }
    if {[string first $wanted $group] < 0} {
        lappend untimed $name
        continue
    }
    incr timed
}
if {[llength $untimed]} {
    stop "the timing model has no timing arcs on [join $untimed {, }]"
}
puts "handoff: held constant and left untimed: [join $held {, }]"
puts "handoff: PASS timing model sea_spike_${corner}_$mode with $timed timed pins"
