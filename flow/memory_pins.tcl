# Memory pin queries of sea_spike

# Find a macro's clock pin
proc memory_clock_pin {macro} {
    foreach iterm [$macro getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [get_property [sta::db_to_sta_pin $iterm] is_register_clock]} {
            return $iterm
        }
    }
    error "memory clocks: [$macro getName] has no connected clock pin"
}

# Follow a net to the register that captures it
# The net and each net after it must have one load, which is either a combinational cell of one output
# or the D pin of a flip-flop. Returns the flip-flop, the cells on the way and the nets, nearest first.
proc capture_chain {net} {
    set cells {}
    set nets {}
    set start [$net getName]
    while {[llength $cells] <= 8} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || ([llength $nets] && [llength [$net getBTerms]])} {
            error "capture chain: [$net getName] on the way from $start has [llength $loads] loads, where one is needed"
        }
        lappend nets $net
        set load [lindex $loads 0]
        set inst [$load getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            if {[[$load getMTerm] getName] ne "D"} {
                error "capture chain: $start reaches [$inst getName] at [[$load getMTerm] getName], not at D"
            }
            return [list $inst $cells $nets]
        }
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend outputs $iterm
            }
        }
        if {[[$inst getMaster] isBlock] || [llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
            error "capture chain: $start reaches [$inst getName], which is no flip-flop and no gate of one connected output"
        }
        lappend cells $inst
        set net [[lindex $outputs 0] getNet]
    }
    error "capture chain: $start passes more than eight cells before a flip-flop"
}

# List a macro's connected outputs with their capture chains
proc memory_captures {macro} {
    set captures {}
    foreach iterm [$macro getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend captures [list $iterm {*}[capture_chain [$iterm getNet]]]
        }
    }
    if {[llength $captures] == 0} {
        error "memory clocks: [$macro getName] drives no capture register"
    }
    return $captures
}

# List the clock pins of the registers that a macro's outputs reach
proc capture_clock_pins {macro} {
    return [lmap capture [memory_captures $macro] {[lindex $capture 1] findITerm CLK}]
}
