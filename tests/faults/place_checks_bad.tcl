# Placement checks on a damaged design

read_db $::env(LAYOUT_ODB)
foreach lib $::env(FAULT_LIBS) {
    read_liberty $lib
}
set block [ord::get_db_block]
set fault $::env(FAULT)

# Find history bank 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {bank\D*(\d+)} [$inst getName] -> index] && $index == 0} {
        set bank $inst
    }
}

# Read the constraints
# Drop the east output delays for the unconstrained fault, and add a delay on a missing port for the unmatched one.
if {$fault in {unconstrained unmatched}} {
    set source [open $::env(FAULT_SDC)]
    set text [read $source]
    close $source
    set damaged [file join $::env(REPORTS_DIR) damaged.sdc]
    set sink [open $damaged w]
    foreach line [split $text \n] {
        if {$fault ne "unconstrained" || ![regexp {set_output_delay .*\$east_outputs} $line]} {
            puts $sink $line
        }
    }
    if {$fault eq "unmatched"} {
        puts $sink {set_input_delay 1.0 -clock clk [get_ports in_spare]}
    }
    close $sink
    read_sdc $damaged
} else {
    read_sdc $::env(FAULT_SDC)
}

# Leave the unmatched fault to the log check
if {$fault eq "unmatched"} {
    puts "Read constraints that name the missing port in_spare"
    exit 0
}

# Plant the other faults
switch -- $fault {
    unconstrained {}
    macro {
        # Push bank 0 half its width past the core's west edge
        set box [$bank getBBox]
        $bank setPlacementStatus PLACED
        $bank setLocation [expr {[$box xMin] - [$box dx] / 2}] [$box yMin]
        $bank setPlacementStatus FIRM
    }
    supply {
        # Remove the VDD straps and vias over bank 0, which leaves its supply pins unconnected
        set box [$bank getBBox]
        set cut 0
        foreach wire [[$block findNet VDD] getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin]
                    && [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} {
                    odb::dbSBox_destroy $shape
                    incr cut
                }
            }
        }
        puts "Removed $cut VDD shapes over [$bank getName]"
    }
    default {
        error "unknown fault $fault"
    }
}

# Run the checks, which must stop
if {[catch {source $::env(PLACE_CHECKS)} message]} {
    puts "FOUND $fault: $message"
} else {
    puts "MISSED $fault: the placement checks passed a damaged design"
    exit 1
}
