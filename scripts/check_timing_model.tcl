# Timing model against the routed block

# Stop with a finding
proc stop {message} {
    puts "check_timing_model: FAIL $message"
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

# Read a number from the environment
proc number {name} {
    set value [setting $name]
    if {![string is double -strict $value] || $value < 0} {
        stop "$name is $value, not a number of ns"
    }
    return $value
}

# Read one property of a port's pin as a number
proc port_figure {port property} {
    set value [get_property [sta::get_port_pin [get_ports $port]] $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        stop "$port has no timed $property (the timer gave '$value')"
    }
    return $value
}

# Set the same ports, slews and clock edges on the block and on the model
# Every checked port is timed from the clock's edge at its own port, so that the model's arcs read
# directly, and uncertainty is left out on both sides.
proc set_check_constraints {inputs outputs slew load} {
    set_clock_uncertainty 0 [all_clocks]
    set_input_transition $slew [all_inputs]
    set_load $load [all_outputs]
    foreach port $inputs {
        set_input_delay 0 -clock [get_clocks clk] [get_ports $port]
    }
    foreach port $outputs {
        set_output_delay 0 -clock [get_clocks clk] [get_ports $port]
    }
}

# Read the block's constraints without their delays on the checked ports
# A delay against a reference pin can be neither replaced nor removed later, so the port delay commands
# pass over the checked ports while the constraints are read.
proc read_block_constraints {path checked} {
    set ::checked_ports $checked
    set wrapped {}
    foreach command {set_input_delay set_output_delay} {
        # Wrap the command where it is defined, and reach it from the global name through an alias
        set origin [namespace origin $command]
        if {$origin ne "::$command"} {
            rename ::$command {}
            interp alias {} ::$command {} $origin
        }
        set saved [namespace qualifiers $origin]::block_$command
        rename $origin $saved
        proc $origin {args} [format {
            set ports {}
            foreach port [lindex $args end] {
                if {[get_full_name $port] ni $::checked_ports} {
                    lappend ports $port
                }
            }
            if {[llength $ports]} {
                %s {*}[lrange $args 0 end-1] $ports
            }
        } $saved]
        lappend wrapped $origin $saved
    }
    set status [catch {read_sdc $path} message]
    foreach {origin saved} $wrapped {
        rename $origin {}
        rename $saved $origin
    }
    if {$status} {
        stop "the constraints $path can't be read: $message"
    }
}

# Read the earliest and latest latency of each clock from report_clock_latency
proc clock_latencies {args} {
    set figures {}
    foreach clock [all_clocks] {
        set name [get_full_name $clock]
        sta::redirect_string_begin
        report_clock_latency -clock $clock -digits 4 {*}$args
        set text [sta::redirect_string_end]
        if {![regexp {rise -> rise\s.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\n} $text -> early late]} {
            stop "report_clock_latency of $name can't be read:\n$text"
        }
        lappend figures [list latency $name early $early] [list latency $name late $late]
    }
    return $figures
}

# Gather the figures of the checked ports and clocks
proc gather {inputs outputs latency_options} {
    set figures [clock_latencies {*}$latency_options]
    foreach port $outputs {
        foreach side {max min} name {late early} {
            foreach edge {rise fall} {
                lappend figures [list output $port "$name $edge" [port_figure $port arrival_${side}_$edge]]
            }
        }
    }
    # A check reads as the time that the port needs before and after the clock's edge at clk
    set period [get_property [get_clocks clk] period]
    foreach port $inputs {
        lappend figures [list input $port setup [expr {$period - [port_figure $port slack_max]}]]
        lappend figures [list input $port hold [expr {-[port_figure $port slack_min]}]]
    }
    return $figures
}

set side [setting CHECK_SIDE]
set mode [setting SIGNOFF_MODE]
set inputs [setting CHECK_INPUTS]
set outputs [setting CHECK_OUTPUTS]
set slew [number CHECK_SLEW]
set load [number CHECK_LOAD]
set figures_file [setting CHECK_FIGURES]
if {$side ni {block model}} {
    stop "CHECK_SIDE is $side, not block or model"
}

# Time the routed block on the original libraries, the extraction and the mode's own derates
if {$side eq "block"} {
    set parasitics [input_file CHECK_SPEF]
    set layout [input_file CHECK_ODB]
    puts "check_timing_model: timing the block from $layout, mode $mode"
    read_db $layout
    foreach library [setting CHECK_LIBS] {
        if {![file isfile $library]} {
            stop "the Liberty file $library does not exist"
        }
        read_liberty $library
    }
    read_spef $parasitics

    # Leave the port drivers out, as the models do
    set kept {}
    foreach line [split [string map [list "\\\n" " "] [read_text [input_file CHECK_SDC]]] "\n"] {
        if {![regexp {^\s*set_driving_cell\s} $line]} {
            lappend kept $line
        }
    }
    set constraints [file join [setting CHECK_WORK] constraints.sdc]
    set channel [open $constraints w]
    puts $channel [join $kept "\n"]
    close $channel
    set ::clock_tree_built 1
    read_block_constraints $constraints [concat $inputs $outputs]
    set_propagated_clock [all_clocks]
    set_check_constraints $inputs $outputs $slew $load

    # Read the parasitics again, so that the new slews and delays reach the reduced nets
    read_spef $parasitics
    set figures [gather $inputs $outputs {}]

    # Write the figures and a wrapper that holds one instance of the model
    set channel [open $figures_file w]
    foreach clock [all_clocks] {
        puts $channel "clock\t[get_full_name $clock]\tperiod\t[get_property $clock period]"
    }
    foreach figure $figures {
        puts $channel [join $figure "\t"]
    }
    close $channel
    set buses {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set direction [string tolower [$bterm getIoType]]
        set bit ""
        regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
        dict lappend buses $name [list $direction $bit]
    }
    set declarations {}
    set connections {}
    dict for {name bits} $buses {
        set direction [lindex $bits 0 0]
        set range ""
        if {[lindex $bits 0 1] ne ""} {
            set indices [lmap bit $bits { lindex $bit 1 }]
            set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
        }
        lappend declarations "  $direction $range$name;"
        lappend connections "    .$name\($name\)"
    }
    set channel [open [setting CHECK_WRAPPER] w]
    puts $channel "module sea_spike_check ([join [dict keys $buses] {, }]);"
    puts $channel [join $declarations "\n"]
    puts $channel "  sea_spike model (\n[join $connections ",\n"]\n  );"
    puts $channel "endmodule"
    close $channel
    puts "check_timing_model: [llength $figures] figures of the block in $figures_file"
    exit 0
}

# Time the model alone, with no derate, in a wrapper of the same ports
set model [input_file CHECK_MODEL]
set tolerance [number CHECK_TOLERANCE]
set share [number CHECK_SHARE]
puts "check_timing_model: timing the model $model, mode $mode"
read_liberty $model
read_verilog [input_file CHECK_WRAPPER]
link_design sea_spike_check

# Read the block's figures and clocks
set block {}
foreach line [split [string trim [read_text [input_file CHECK_FIGURES]]] "\n"] {
    set fields [split $line "\t"]
    if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
        stop "$figures_file: line '$line' can't be read"
    }
    lassign $fields kind object what value
    if {$kind eq "clock"} {
        create_clock -name $object -period $value [get_ports $object]
        continue
    }
    dict set block [list $kind $object $what] $value
}
if {[llength [all_clocks]] == 0} {
    stop "$figures_file names no clock"
}
set_propagated_clock [all_clocks]
set_check_constraints $inputs $outputs $slew $load
set figures [gather $inputs $outputs -include_internal_latency]

# Compare each figure with the block's
if {[dict size $block] != [llength $figures]} {
    stop "the block has [dict size $block] figures and the model [llength $figures]"
}
set failed 0
set worst 0.0
foreach figure $figures {
    lassign $figure kind object what value
    set key [list $kind $object $what]
    if {![dict exists $block $key]} {
        stop "the block has no figure for $key"
    }
    set reference [dict get $block $key]
    set difference [expr {$value - $reference}]
    set allowed [expr {max($tolerance, $share * abs($reference))}]
    set verdict PASS
    if {abs($difference) > $allowed} {
        set verdict FAIL
        incr failed
    }
    set worst [expr {max($worst, abs($difference))}]
    puts [format "check_timing_model: %-4s %-7s %-14s %-10s block %8.4f  model %8.4f  %+7.1f ps" \
        $verdict $kind $object $what $reference $value [expr {1000 * $difference}]]
}
set limit [format "%.0f ps or %.1f%%" [expr {1000 * $tolerance}] [expr {100 * $share}]]
if {$failed} {
    stop "$failed of [llength $figures] figures of $model differ from the block's by more than $limit"
}
puts [format "check_timing_model: PASS %d figures within %s of the block, at most %.1f ps apart" \
    [llength $figures] $limit [expr {1000 * $worst}]]
