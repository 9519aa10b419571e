# Release 2.1 change from the spare cells

set block [ord::get_db_block]
source $::env(ECO_PLAN)

# Find the net on a pin of the start layout
proc pin_iterm {name} {
    set split [string last / $name]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        error "eco: no instance for pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} {
        error "eco: no pin $name"
    }
    return $iterm
}

proc pin_net {name} {
    set net [[pin_iterm $name] getNet]
    if {$net eq "NULL"} {
        error "eco: no net on pin $name"
    }
    return $net
}

# Find a group's tie net of one level
proc tie_net {inst level} {
    if {![regexp {^(spare_.+_[0-9]+)_[a-z]+[0-9]$} [$inst getName] -> group]} {
        error "eco: [$inst getName] is no spare cell"
    }
    set suffix [expr {$level eq "low" ? "tie0" : "tie1"}]
    foreach net [[ord::get_db_block] getNets] {
        if {[string match ${group}_${suffix}_* [$net getName]]} {
            return $net
        }
    }
    error "eco: $group has no tie-$level net"
}

# Take the planned cells and their outputs
# Every cell must be a spare whose inputs are all still tied and whose output is open.
set touched {}
set tie_nets {}
set cells {}
foreach gate $eco_gates {
    lassign $gate name function cell connections output
    set inst [$block findInst $cell]
    if {$inst eq "NULL" || ![string match spare_* $cell]} {
        error "eco: $cell of $name is no spare cell of the layout"
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
            error "eco: $cell/[$mterm getName] already drives [$net getName]"
        }
        if {[$mterm getIoType] eq "INPUT" && ($net eq "NULL" || ![string match spare_*_tie* [$net getName]])} {
            error "eco: $cell/[$mterm getName] is not on a tie net"
        }
    }
    $inst setDoNotTouch false
    set net [odb::dbNet_create $block eco_$name]
    if {$net eq "NULL"} {
        error "eco: cannot create the net eco_$name"
    }
    [$inst findITerm $output] connect $net
    dict set cells $name $inst
    lappend touched $net
}

# Connect the inputs
# A planned tie stays on the tie net where it sits if that net has its level, and moves to the
# group's tie-high net otherwise.
foreach gate $eco_gates {
    lassign $gate name function cell connections output
    set inst [dict get $cells $name]
    foreach connection $connections {
        lassign $connection pin kind source
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        switch $kind {
            pin {set new [pin_net $source]}
            gate {set new [$block findNet eco_$source]}
            tie {set new [tie_net $inst $source]}
            default {error "eco: unknown input kind $kind for $name"}
        }
        if {$new eq "NULL"} {
            error "eco: no net for $name/$pin from $kind $source"
        }
        if {$old eq $new} {
            continue
        }
        if {$kind eq "tie" && [string match [expr {$source eq "low" ? "spare_*_tie0_*" : "spare_*_tie1_*"}] [$old getName]]} {
            continue
        }
        foreach net [list $old $new] {
            if {[string match spare_*_tie* [$net getName]]} {
                $net setDoNotTouch false
                lappend tie_nets $net
            }
        }
        $iterm disconnect
        $iterm connect $new
        lappend touched $old $new
        puts "eco:   $cell/$pin from [$old getName] to [$new getName]"
    }
    puts "eco: $name ($function) on $cell"
}

# Move the loads onto the new outputs
foreach move $eco_moves {
    lassign $move load target
    set iterm [pin_iterm $load]
    set old [$iterm getNet]
    set new [$block findNet eco_$target]
    if {$old eq "NULL" || $new eq "NULL"} {
        error "eco: cannot move $load to eco_$target"
    }
    $iterm disconnect
    $iterm connect $new
    lappend touched $old $new
    puts "eco: $load moves from [$old getName] to [$new getName]"
}

# Check the fanout of every touched net
foreach net [lsort -unique $touched] {
    if {[string match spare_*_tie* [$net getName]]} {
        continue
    }
    set loads 0
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    if {$drivers != 1 || $loads < 1 || $loads > 8} {
        error "eco: [$net getName] has $drivers drivers and $loads loads after the change"
    }
}

# Mark the used spares and their tie nets don't-touch again
dict for {name inst} $cells {
    $inst setDoNotTouch true
}
foreach net [lsort -unique $tie_nets] {
    $net setDoNotTouch true
}
set ::eco_touched_nets [lsort -unique $touched]
puts "eco: [dict size $cells] spare cells rewired, [llength $::eco_touched_nets] nets touched"
