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

# List the clock pins of the registers that a macro's outputs drive
proc capture_clock_pins {macro} {
    set pins {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set clock [[$load getInst] findITerm CLK]
            if {$load ne $iterm && $clock ne "NULL"} {
                lappend pins $clock
            }
        }
    }
    if {[llength $pins] == 0} {
        error "memory clocks: [$macro getName] drives no capture register"
    }
    return $pins
}
