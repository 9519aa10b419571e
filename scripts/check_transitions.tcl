# Transition check of sea_spike

set failures 0

# Print one finding and count a failure
proc report {ok name detail} {
    global failures
    if {!$ok} {
        incr failures
    }
    puts [format "%-5s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# Stop on a missing input
proc stop {message} {
    puts "check_transitions: $message"
    exit 1
}
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
    return $::env($name)
}
proc input_file {path} {
    if {![file readable $path]} {
        stop "cannot read $path"
    }
    return $path
}

set mode [setting CHECK_MODE]
if {$mode ni {func func_fresh shift shift_fresh}} {
    stop "unknown mode $mode"
}
set data_limit 0.8
set clock_limit 0.4

# Read the routed layout and the slow corner
set platform [setting FLOW_PLATFORM]
read_lef [input_file $platform/lef/sg13g2_tech.lef]
read_lef [input_file $platform/lef/sg13g2_stdcell.lef]
foreach lef [setting FLOW_SRAM_LEFS] {
    read_lef [input_file $lef]
}
read_liberty [input_file $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach lib [setting FLOW_SRAM_SLOW_LIBS] {
    read_liberty [input_file $lib]
}
puts "Reading [setting CHECK_DEF]"
read_def [input_file $::env(CHECK_DEF)]
set block [ord::get_db_block]
puts "Reading [setting CHECK_SPEF]"
read_spef [input_file $::env(CHECK_SPEF)]

# Apply the mode for its case analysis, drivers and loads
# The limits and the clock network below come from this script, not from the constraints.
set ::env(SIGNOFF_MODE) $mode
puts "Reading [setting CHECK_SDC] in mode $mode"
read_sdc [input_file $::env(CHECK_SDC)]
set_propagated_clock [all_clocks]

puts "Clock network"
# Follow a clock pin through buffers, inverters and clock gates
set repeaters {}
proc tree_output {iterm} {
    global repeaters
    set inst [$iterm getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
        return [expr {[[$iterm getMTerm] getName] eq "CLK" ? [$inst findITerm GCLK] : ""}]
    }
    set master [[$inst getMaster] getName]
    if {![dict exists $repeaters $master]} {
        set cell [get_lib_cells -quiet $master]
        dict set repeaters $master [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
    }
    if {![dict get $repeaters $master]} {
        return ""
    }
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return ""
}

# Name the kind of a sink from its Liberty pin
set sink_kinds {}
proc sink_kind {iterm} {
    global sink_kinds
    set master [[$iterm getInst] getMaster]
    set key [$master getName]/[[$iterm getMTerm] getName]
    if {![dict exists $sink_kinds $key]} {
        set pin [get_lib_pins -quiet $key]
        if {$pin eq "" || ![get_property [lindex $pin 0] is_register_clock]} {
            set kind other
        } elseif {[$master isBlock]} {
            set kind memory
        } else {
            set kind register
        }
        dict set sink_kinds $key $kind
    }
    return [dict get $sink_kinds $key]
}

# Collect every pin on the clock nets, the sinks' clock pins included
set clock_ports [expr {[info exists ::env(CHECK_CLOCK_PORTS)] ? $::env(CHECK_CLOCK_PORTS) : "clk ring_clk"}]
set clock_pins {}
set stages {}
set sinks {}
set stops {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        stop "no clock port $port in the layout"
    }
    set nets [list [$bterm getNet]]
    set seen {}
    set reached 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            dict set clock_pins $iterm 1
            if {![$iterm isInputSignal]} {
                continue
            }
            set output [tree_output $iterm]
            if {$output ne "" && [$output getNet] ne "NULL"} {
                dict set stages [$iterm getInst] 1
                lappend nets [$output getNet]
            } elseif {$output eq ""} {
                set kind [sink_kind $iterm]
                dict incr sinks $kind
                if {$kind eq "other"} {
                    lappend stops "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                }
                incr reached
            }
        }
    }
    puts [format "  %s: %d nets, %d sink pins" $port [dict size $seen] $reached]
    if {$reached == 0} {
        stop "the clock network of $port reaches no sink"
    }
}
puts [format "  %d pins, %d buffers, inverters and clock gates, sinks: %s" [dict size $clock_pins] [dict size $stages] $sinks]
# Name the clock pins where the search stops short of a register, since the pins behind them count as data
if {[llength $stops]} {
    puts "  stops at [join [lrange $stops 0 9] {, }][expr {[llength $stops] > 10 ? " and [expr {[llength $stops] - 10}] more" : ""}]"
}

puts "Transitions at the slow corner, mode $mode"
# Sort every pin's worst late slew against its limit
set worst [dict create data {0.0 none} clock {0.0 none}]
set over [dict create data {} clock {}]
set counts [dict create data 0 clock 0]
set unset 0
proc measure {kind name slew} {
    global worst over counts data_limit clock_limit
    dict incr counts $kind
    if {$slew > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slew $name]
    }
    if {$slew > [expr {$kind eq "clock" ? $clock_limit : $data_limit}]} {
        dict lappend over $kind [list $slew $name]
    }
}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] eq "internal"} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        incr unset
        continue
    }
    measure [expr {[dict exists $clock_pins [sta::sta_to_db_pin $pin]] ? "clock" : "data"}] [get_full_name $pin] $slew
}
foreach port [get_ports *] {
    set slew [get_property $port slew_max]
    if {![string is double -strict $slew]} {
        incr unset
        continue
    }
    measure [expr {[get_full_name $port] in $clock_ports ? "clock" : "data"}] [get_full_name $port] $slew
}
if {[dict get $counts clock] == 0 || [dict get $counts data] == 0} {
    stop "no slews found"
}

# Report the worst pins and those over the limit
foreach {kind limit} [list data $data_limit clock $clock_limit] {
    set offenders [lsort -real -decreasing -index 0 [dict get $over $kind]]
    lassign [dict get $worst $kind] slew name
    report [expr {[llength $offenders] == 0}] "$mode $kind transitions" [format "worst %.3f ns at %s, %d of %d pins over %.1f ns" \
        $slew $name [llength $offenders] [dict get $counts $kind] $limit]
    foreach offender [lrange $offenders 0 9] {
        puts [format "      %.3f ns  %s" {*}$offender]
    }
    if {[llength $offenders] > 10} {
        puts "      and [expr {[llength $offenders] - 10}] more"
    }
}
puts "  $unset pins without a slew"

puts "check_transitions $mode: [expr {$failures ? "$failures failed" : "all passed"}]"
exit [expr {$failures ? 1 : 0}]
