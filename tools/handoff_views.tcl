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
if {$view eq "abstract"} {
    puts "handoff: reading $database"
    read_db $database
    puts "handoff: writing the abstract LEF"
    write_abstract_lef $output
    if {![file isfile $output] || [file size $output] == 0} {
        stop "the abstract LEF came out empty"
    }
    set text [read_text $output]
    set block [ord::get_db_block]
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
    puts "handoff: PASS abstract LEF of $width x $height um with [llength [$block getBTerms]] pins"
    exit 0
}

# Load one corner for a timing view and every corner for the constraints
# A timing view made with several corners loaded takes the slow corner's clock-to-output at the fast
# corner too, which hides hold misses at the chip.
set corners [setting HANDOFF_CORNERS]
if {$view eq "timing" && [llength $corners] != 1} {
    stop "a timing view takes exactly one corner, not '$corners'"
}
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

# Read each corner's parasitics
foreach corner $corners {
    set parasitics [input_file HANDOFF_SPEF_$corner]
    puts "handoff: $corner corner on the parasitics of $parasitics"
    read_spef -corner $corner $parasitics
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
    set model_constraints [file join [setting HANDOFF_WORK] sea_spike_${corners}_$mode.model.sdc]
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

# Write one corner and mode as a timing model
set corner [lindex $corners 0]
puts "handoff: writing the timing model of the $corner corner, mode $mode"
write_timing_model -corner $corner -library_name sea_spike_${corner}_$mode -cell_name sea_spike $output
if {![file isfile $output] || [file size $output] == 0} {
    stop "the timing model came out empty"
}

# See every port timed in the model
# Clock ports carry the tree's latency, and ports held by case analysis (scan_en and test_mode in the
# functional modes) carry nothing.
set text [read_text $output]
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
