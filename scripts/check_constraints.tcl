# Constraint check of sea_spike

set failures 0

# Print one finding and count a failure
proc report {ok name detail} {
    global failures
    if {!$ok} {
        incr failures
    }
    puts [format "%-5s %-46s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# Stop on a missing input
proc stop {message} {
    puts "check_constraints: $message"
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

# Expected values of the mode
set mode [setting CHECK_MODE]
switch -- $mode {
    func        { set periods {clk 7.5 ring_clk 50.0}; set late_cell 1.092 }
    func_fresh  { set periods {clk 7.5 ring_clk 50.0}; set late_cell 1.05 }
    shift       { set periods {clk 40.0 ring_clk 40.0};  set late_cell 1.092 }
    shift_fresh { set periods {clk 40.0 ring_clk 40.0};  set late_cell 1.05 }
    default     { stop "unknown mode $mode" }
}
set early_cell 0.95
set early_net 0.95
set late_net 1.05
set setup_uncertainty 0.25
set hold_uncertainty 0.05
set data_transition 0.8
set clock_transition 0.4

# Read the slow corner and the netlist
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
puts "Reading [setting CHECK_NETLIST]"
read_verilog [input_file $::env(CHECK_NETLIST)]
link_design sea_spike

# Apply the constraints of the mode and write back what the timer holds
set ::env(SIGNOFF_MODE) $mode
puts "Reading [setting CHECK_SDC] in mode $mode"
read_sdc [input_file $::env(CHECK_SDC)]
set written [setting CHECK_WRITTEN_SDC]
file mkdir [file dirname $written]
write_sdc -no_timestamp -digits 6 $written
puts "Wrote $written"

# Sort the words of one written command into options and the rest
proc split_words {words valued} {
    set options {}
    set rest {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {$word in $valued} {
            incr index
            dict set options $word [lindex $words $index]
        } elseif {[regexp {^-[a-z_]+$} $word]} {
            dict set options $word 1
        } else {
            lappend rest $word
        }
    }
    return [list $options $rest]
}

# Pick the given flags, or the defaults when none is given
proc chosen {options flags {defaults ""}} {
    set given {}
    foreach flag $flags {
        if {[dict exists $options -$flag]} {
            lappend given $flag
        }
    }
    if {[llength $given]} {
        return $given
    }
    return [expr {$defaults eq "" ? $flags : $defaults}]
}

# Record the commands that hold the targets
set clocks {}
set uncertainty {}
set derates {}
set object_derates 0
set clock_pair_uncertainty 0
set transitions {}
set multicycles {}
proc held {command args} {
    global clocks uncertainty derates object_derates clock_pair_uncertainty transitions multicycles
    switch -- $command {
        create_clock {
            lassign [split_words $args {-name -period -waveform -comment}] options rest
            dict set clocks [dict get $options -name] [dict get $options -period]
        }
        set_clock_uncertainty {
            lassign [split_words $args {-from -to -rise_from -rise_to -fall_from -fall_to}] options rest
            if {[llength [dict keys $options -*from]]} {
                incr clock_pair_uncertainty
                return
            }
            foreach clock [lrange $rest 1 end] {
                foreach side [chosen $options {setup hold}] {
                    dict set uncertainty $clock $side [lindex $rest 0]
                }
            }
        }
        set_timing_derate {
            lassign [split_words $args {}] options rest
            if {[llength $rest] > 1} {
                incr object_derates
                return
            }
            foreach type [chosen $options {cell_delay net_delay cell_check} {cell_delay net_delay}] {
                foreach path [chosen $options {clock data}] {
                    foreach edge [chosen $options {rise fall}] {
                        foreach side [chosen $options {early late}] {
                            dict set derates $type,$path,$edge,$side [lindex $rest 0]
                        }
                    }
                }
            }
        }
        set_multicycle_path {
            set valued {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through -comment}
            lassign [split_words $args $valued] options rest
            set kept {}
            foreach key {-from -to} {
                dict set kept $key [expr {[dict exists $options $key] ? [lmap name [dict get $options $key] {string map {\\ {}} $name}] : {}}]
            }
            set narrowed [llength [dict keys $options -*through]]
            foreach key {-rise_from -fall_from -rise_to -fall_to -rise -fall -start} {
                incr narrowed [dict exists $options $key]
            }
            dict set kept narrowed $narrowed
            dict set kept sides [chosen $options {setup hold} setup]
            dict set kept multiplier [lindex $rest 0]
            lappend multicycles $kept
        }
        set_max_transition {
            lassign [split_words $args {}] options rest
            set kind [expr {[dict exists $options -clock_path] ? "clock" : [dict exists $options -data_path] ? "data" : "all"}]
            foreach object [lrange $rest 1 end] {
                foreach edge [chosen $options {rise fall}] {
                    dict set transitions $kind,$object,$edge [lindex $rest 0]
                }
            }
        }
    }
}

# Read the written constraints in a safe interpreter
# Object queries come back as plain names, so that a command's objects are words like "design" or "clk".
set reader [interp create -safe]
foreach command {create_clock set_clock_uncertainty set_timing_derate set_max_transition set_multicycle_path} {
    interp alias $reader $command {} held $command
}
$reader eval {
    proc unknown {args} {}
    proc current_design {args} { return design }
    proc get_clocks {args} { return [lindex $args end] }
    proc get_ports {args} { return [lindex $args end] }
    proc get_pins {args} { return [lindex $args end] }
    proc get_cells {args} { return [lindex $args end] }
    proc get_nets {args} { return [lindex $args end] }
}
set channel [open $written]
set text [read $channel]
close $channel
if {[catch {$reader eval $text} message]} {
    stop "cannot read $written back: $message"
}
interp delete $reader
puts "Read [llength [split $text \n]] lines back"

# Compare one value with its target
proc same {value target} {
    return [expr {[string is double -strict $value] && abs($value - $target) <= 1e-6 * max(1.0, abs($target))}]
}

puts "Clocks of mode $mode"
dict for {clock period} $periods {
    set found [expr {[dict exists $clocks $clock] ? [dict get $clocks $clock] : "missing"}]
    report [same $found $period] "$mode $clock period" "$found ns, target $period ns"
    foreach {side target} [list setup $setup_uncertainty hold $hold_uncertainty] {
        set found [expr {[dict exists $uncertainty $clock $side] ? [dict get $uncertainty $clock $side] : "missing"}]
        report [same $found $target] "$mode $clock $side uncertainty" "$found ns, target $target ns"
    }
}
set others {}
foreach clock [dict keys $clocks] {
    if {![dict exists $periods $clock]} {
        lappend others $clock
    }
}
if {[llength $others] || $clock_pair_uncertainty} {
    puts "Note: other clocks [list $others], $clock_pair_uncertainty uncertainties between clock pairs, not checked"
}

puts "Derates of mode $mode"
# Look for one derate on clock and data paths, rising and falling
proc derate {type side target name} {
    global derates mode
    set values {}
    set wrong {}
    foreach path {clock data} {
        foreach edge {rise fall} {
            set value [expr {[dict exists $derates $type,$path,$edge,$side] ? [dict get $derates $type,$path,$edge,$side] : "missing"}]
            lappend values $value
            if {![same $value $target]} {
                lappend wrong "$path $edge $value"
            }
        }
    }
    if {[llength [lsort -unique $values]] == 1} {
        report [expr {[llength $wrong] == 0}] "$mode $name" "[lindex $values 0] on clock and data paths, rise and fall, target $target"
    } else {
        report 0 "$mode $name" "[join $wrong {, }], target $target"
    }
}
derate cell_delay late $late_cell "late cell derate"
derate cell_delay early $early_cell "early cell derate"
derate net_delay early $early_net "early net derate"
derate net_delay late $late_net "late net derate"
report [expr {$object_derates == 0}] "$mode derates on single objects" "$object_derates, none expected"

puts "Transition limits of mode $mode"
# Look for one transition limit on rising and falling edges
proc transition {key target name} {
    global transitions mode
    set values [lmap edge {rise fall} {expr {[dict exists $transitions $key,$edge] ? [dict get $transitions $key,$edge] : "missing"}}]
    set ok [expr {[same [lindex $values 0] $target] && [same [lindex $values 1] $target]}]
    set found [expr {[lindex $values 0] eq [lindex $values 1] ? [lindex $values 0] : "rise [lindex $values 0], fall [lindex $values 1]"}]
    report $ok "$mode $name" "$found ns, target $target ns"
}
transition all,design $data_transition "max transition of the design"
foreach clock [dict keys $periods] {
    transition clock,$clock $clock_transition "max transition on $clock paths"
}

puts "Memory read paths of mode $mode"
# Sort the memories by read schedule
# The history banks and the statistics memory are read over two cycles, the coefficient memory over one.
set two_cycle_masters {RM_IHPSG13_1P_512x64_c2_bm_bist 8 RM_IHPSG13_1P_512x32_c2_bm_bist 1}
set one_cycle_masters {RM_IHPSG13_1P_64x64_c2_bm_bist 1}
set block [ord::get_db_block]
set memories {two {} one {}}
set found_counts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $two_cycle_masters $master]} {
        dict lappend memories two $inst
        dict incr found_counts $master
    } elseif {[dict exists $one_cycle_masters $master]} {
        dict lappend memories one $inst
        dict incr found_counts $master
    }
}
set count_wrong {}
dict for {master count} [dict merge $two_cycle_masters $one_cycle_masters] {
    set found [expr {[dict exists $found_counts $master] ? [dict get $found_counts $master] : 0}]
    if {$found != $count} {
        lappend count_wrong "$found of $master, expected $count"
    }
}

# Follow a memory output through gates of one load each to its capture register
proc capture_register {net} {
    for {set cells 0} {$cells <= 8} {incr cells} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} {
            return ""
        }
        set inst [[lindex $loads 0] getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            return [expr {[[[lindex $loads 0] getMTerm] getName] eq "D" ? [lindex $loads 0] : ""}]
        }
        set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
            return ""
        }
        set net [[lindex $outputs 0] getNet]
    }
    return ""
}

# Find the timer's pin of a layout pin
proc timer_pin {iterm} {
    foreach pin [get_pins -of_objects [get_cells -quiet [[$iterm getInst] getName]]] {
        if {[sta::sta_to_db_pin $pin] eq $iterm} {
            return $pin
        }
    }
    stop "the timer has no pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Name an object as the written constraints do
proc timer_name {object} {
    return [string map {\\ {}} [get_full_name $object]]
}

# List each memory's read paths as clock pin, macro, capture pin and capture register
set read_paths {two {} one {}}
set unfollowed {}
foreach schedule {two one} {
    foreach macro [dict get $memories $schedule] {
        set clock_pins {}
        foreach iterm [$macro getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set pin [timer_pin $iterm]
                if {[llength [get_property $pin clocks]]} {
                    lappend clock_pins $pin
                }
            }
        }
        if {[llength $clock_pins] != 1} {
            lappend unfollowed "[$macro getName] has [llength $clock_pins] clock pins"
            continue
        }
        foreach iterm [$macro getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set capture [capture_register [$iterm getNet]]
            if {$capture eq ""} {
                lappend unfollowed "[$iterm getName /] reaches no single capture register"
                continue
            }
            set capture_pin [timer_pin $capture]
            set clock_pin [lindex $clock_pins 0]
            dict lappend read_paths $schedule [list [timer_name $clock_pin] [timer_name [get_cells -of_objects $clock_pin]] \
                [timer_name $capture_pin] [timer_name [get_cells -of_objects $capture_pin]]]
        }
    }
}
report [expr {[llength $count_wrong] == 0 && [llength $unfollowed] == 0}] "$mode memories by read schedule" [format \
    "%d two-cycle and %d one-cycle memories, %d and %d read paths%s" \
    [llength [dict get $memories two]] [llength [dict get $memories one]] \
    [llength [dict get $read_paths two]] [llength [dict get $read_paths one]] \
    [expr {[llength $count_wrong] || [llength $unfollowed] ? " ([join [lrange [concat $count_wrong $unfollowed] 0 2] {; }])" : ""}]]

# Tell whether a multicycle path covers a read path
proc covers {exception path} {
    lassign $path clock_pin macro capture_pin register
    set from [dict get $exception -from]
    set to [dict get $exception -to]
    set starts [expr {[llength $from] == 0 || $clock_pin in $from || $macro in $from || "clk" in $from}]
    set ends [expr {[llength $to] == 0 || $capture_pin in $to || $register in $to || "clk" in $to}]
    return [expr {$starts && $ends}]
}

# Count the read paths that carry a multicycle path of one side and multiplier
proc covered {schedule side multiplier} {
    global read_paths multicycles
    set count 0
    foreach path [dict get $read_paths $schedule] {
        foreach exception $multicycles {
            if {$side in [dict get $exception sides] && ($multiplier eq "" || [dict get $exception multiplier] == $multiplier) && [covers $exception $path]} {
                incr count
                break
            }
        }
    }
    return $count
}
set two_paths [llength [dict get $read_paths two]]
set one_paths [llength [dict get $read_paths one]]
foreach {side multiplier} {setup 2 hold 1} {
    set count [covered two $side $multiplier]
    report [expr {$two_paths > 0 && $count == $two_paths}] "$mode two-cycle reads, $side multicycle $multiplier" \
        "$count of $two_paths read paths of the history banks and the statistics memory"
}
set one_covered [expr {max([covered one setup ""], [covered one hold ""])}]
report [expr {$one_paths > 0 && $one_covered == 0}] "$mode one-cycle reads without multicycle" \
    "$one_covered of $one_paths read paths of the coefficient memory carry a multicycle path"

# Hold every multicycle path to the two-cycle memories' clock pins and capture registers
set allowed_from [lsort -unique [lmap path [dict get $read_paths two] {lindex $path 0}]]
set allowed_to [lsort -unique [lmap path [dict get $read_paths two] {lindex $path 2}]]
set beyond {}
foreach exception $multicycles {
    set from [dict get $exception -from]
    set to [dict get $exception -to]
    if {[llength $from] == 0 || [llength $to] == 0 || [dict get $exception narrowed]} {
        lappend beyond "a multicycle path without both ends or with other options"
    }
    foreach name $from {
        if {$name ni $allowed_from} {
            lappend beyond "from $name"
        }
    }
    foreach name $to {
        if {$name ni $allowed_to} {
            lappend beyond "to $name"
        }
    }
}
report [expr {[llength $beyond] == 0}] "$mode multicycle paths only on two-cycle reads" [format \
    "%d multicycle paths, %d objects or forms beyond the two-cycle read paths%s" [llength $multicycles] [llength $beyond] \
    [expr {[llength $beyond] ? " ([join [lrange $beyond 0 2] {, }])" : ""}]]

puts "check_constraints $mode: [expr {$failures ? "$failures failed" : "all passed"}]"
exit [expr {$failures ? 1 : 0}]
