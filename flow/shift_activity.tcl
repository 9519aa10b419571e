# Scan shift activity from the simulator's SAIF

# Read the routed layout
foreach lib $::env(ACTIVITY_LIBS) {
    read_liberty $lib
}
read_db $::env(ACTIVITY_ODB)

# Read the nets of the design's scope
# The simulator writes one net a line and stops at the cell boundary, so every pin takes the
# activity of its net. Names carry a backslash before every special character.
set saif $::env(ACTIVITY_SAIF)
if {![file isfile $saif] || ![file readable $saif]} {
    error "shift_activity: cannot read the SAIF file $saif"
}
set scope [split $::env(ACTIVITY_SCOPE) /]
set path {}
set duration 0
set unit ""
set nets [dict create]
set channel [open $saif r]
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
        lappend path $name
    } elseif {$line eq "(NET"} {
        lappend path NET
    } elseif {$line eq ")"} {
        set path [lrange $path 0 end-1]
    } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> value]} {
        set duration $value
    } elseif {[regexp {^\(TIMESCALE (\d+) ?(fs|ps|ns|us)\)$} $line -> multiplier unit]} {
        set tick [expr {$multiplier * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6} $unit]}]
    } elseif {$path eq [concat $scope NET] && [regexp {^\((\S+) (\(.*\))\)$} $line -> name fields]} {
        set times [dict create T0 0 T1 0 TX 0 TC 0]
        foreach {-> key value} [regexp -all -inline {\((T0|T1|TX|TC) (\d+)\)} $fields] {
            dict set times $key $value
        }
        dict set nets [regsub -all {\\(.)} $name {\1}] [dict values $times]
    }
}
close $channel
if {$unit eq "" || $duration == 0} {
    error "shift_activity: $saif gives no time scale or duration"
}
if {[dict size $nets] == 0} {
    error "shift_activity: $saif holds no net in scope [join $scope /]"
}
set seconds [expr {$duration * $tick}]
puts [format "shift_activity: %d nets over %.3f us from %s" [dict size $nets] [expr {$seconds * 1e6}] $saif]

# Check the shift clocks
set period [expr {$::env(ACTIVITY_PERIOD) * 1e-9}]
foreach clock $::env(ACTIVITY_CLOCKS) {
    if {![dict exists $nets $clock]} {
        error "shift_activity: $saif holds no activity of the clock $clock"
    }
    set rate [expr {[lindex [dict get $nets $clock] 3] / $seconds}]
    set due [expr {2.0 / $period}]
    if {abs($rate - $due) > 0.01 * $due} {
        error [format "shift_activity: clock %s toggles at %.4g a second, where a %.1f ns shift clock gives %.4g" \
            $clock $rate $::env(ACTIVITY_PERIOD) $due]
    }
    puts [format "shift_activity: clock %s toggles at %.4g a second" $clock $rate]
}

# Reject nets that stay unknown for most of the window
set unknown 0
set worst 0.0
dict for {name times} $nets {
    set share [expr {[lindex $times 2] * $tick / $seconds}]
    if {$share > 0} {
        incr unknown
        set worst [expr {max($worst, $share)}]
    }
}
puts [format "shift_activity: %d nets are unknown for part of the window, at most %.1f%% of it" $unknown [expr {100 * $worst}]]
if {$worst > 0.5} {
    error "shift_activity: nets are unknown for more than half of the window, so their activity means little"
}

# Turn a net's times into transitions a second and the duty
# The duty counts only the time at a known value.
proc activity_of {times seconds} {
    lassign $times low high unknown toggles
    set known [expr {$low + $high}]
    set duty [expr {$known > 0 ? double($high) / $known : 0.0}]
    return [format "%.6g %.6g" [expr {$toggles / $seconds}] $duty]
}

# Write one line as the sign-off command does, with Tcl's special characters escaped
proc activity_line {name values} {
    set escaped [regsub -all {([][$"\\])} $name {\\\1}]
    return "set \"::so::activity($escaped)\" {$values}"
}

# Give every port and pin its net's activity
# A pin on no net, such as a spare cell's output, gets no transitions.
set output $::env(ACTIVITY_FILE)
set channel [open $output.new w]
set written 0
set missing {}
set open_pins 0
foreach port [concat [all_inputs] [all_outputs]] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[dict exists $nets $name]} {
        puts $channel [activity_line $name [activity_of [dict get $nets $name] $seconds]]
        incr written
    } else {
        lappend missing $name
    }
}
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} {
        set values "0 0"
        incr open_pins
    } else {
        set net_name [string map {\\ {}} [get_full_name $net]]
        if {![dict exists $nets $net_name]} {
            lappend missing $name
            continue
        }
        set values [activity_of [dict get $nets $net_name] $seconds]
    }
    puts $channel [activity_line $name $values]
    incr written
}
close $channel
if {[llength $missing] > 0} {
    file delete $output.new
    error "shift_activity: [llength $missing] pins and ports lie on nets that $saif does not hold, first [lindex $missing 0]"
}
file rename -force $output.new $output
puts "shift_activity: wrote $written pins and ports to $output, $open_pins of them on no net"

# Report the toggle rate of the flip-flops
# The timer counts the SRAMs among the registers, so they are reported apart.
set cycles [expr {$seconds / $period}]
set flops 0
set still 0
set toggles 0
set memories {}
foreach cell [all_registers -edge_triggered -cells] {
    if {![string match sg13g2_* [get_property $cell ref_name]]} {
        lappend memories $cell
        continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set net [$pin net]
        if {$net eq "NULL" || $net eq ""} {
            continue
        }
        set count [lindex [dict get $nets [string map {\\ {}} [get_full_name $net]]] 3]
        incr flops
        incr toggles $count
        if {$count == 0} {
            incr still
        }
    }
}
puts [format "shift_activity: %d flip-flop outputs toggle %.3f times a shift cycle on average, %d never" \
    $flops [expr {$toggles / double($flops) / $cycles}] $still]

# Report how often the SRAMs are enabled and written
foreach cell $memories {
    set duties {}
    foreach pin_name {A_MEN A_WEN A_REN} {
        set net [[get_pins -of_objects $cell -filter "lib_pin_name == $pin_name"] net]
        lappend duties [lindex [activity_of [dict get $nets [string map {\\ {}} [get_full_name $net]]] $seconds] 1]
    }
    puts [format "shift_activity: %s enabled %.2f, write %.2f, read %.2f of the time" [get_full_name $cell] {*}$duties]
}
