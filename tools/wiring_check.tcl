# Wiring check

# Count the wiring faults of every net
# Opens, dead ends, rings and joints by metal alone can pass the rule check and sign-off's LVS, so the
# stage stops on any of them.
if {[catch {check_wiring} faults]} {
    error "Wiring check: check_wiring did not run: $faults"
}
if {![string is integer -strict $faults]} {
    error "Wiring check: check_wiring returned '$faults' for a fault count"
}
puts "Wiring check: $faults faults"
if {$faults > 0} {
    error "Wiring check: $faults faults in the routed wiring, listed by check_wiring above"
}
