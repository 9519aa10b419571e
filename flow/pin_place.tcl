# Pin placement of sea_spike

# Read the signal pins of the reference abstract
# The chip keeps the block's pins where the reference release put them, so every signal pin is placed
# at its shape in that abstract. Supply pins are the grid's straps and are not read here.
set reference $::env(PIN_REFERENCE_LEF)
set file [open $reference r]
set pins {}
set pin ""
set use SIGNAL
foreach line [split [read $file] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        PIN {
            set pin [lindex $words 1]
            set use SIGNAL
            set layer ""
        }
        USE {
            set use [string trimright [lindex $words 1] ";"]
        }
        LAYER {
            if {$pin ne ""} {
                set layer [lindex $words 1]
            }
        }
        RECT {
            if {$pin ne "" && $use ni {POWER GROUND}} {
                if {[dict exists $pins $pin]} {
                    error "pin placement: $pin has more than one shape in $reference"
                }
                dict set pins $pin [list $layer {*}[lrange $words 1 4]]
            }
        }
        END {
            if {[lindex $words 1] eq $pin} {
                set pin ""
            }
        }
    }
}
close $file

# Check the reference against the design's ports
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}
set missing [lmap port $ports {expr {[dict exists $pins $port] ? [continue] : $port}}]
set extra [lmap pin [dict keys $pins] {expr {$pin in $ports ? [continue] : $pin}}]
if {[llength $missing] || [llength $extra]} {
    error "pin placement: ports without a reference shape: $missing; reference pins without a port: $extra"
}

# Place each pin at its reference shape
dict for {name shape} $pins {
    lassign $shape layer x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}
puts "Pins: [dict size $pins] signal pins placed at their shapes in [file tail $reference]"

# Keep the west port at its pins
# The port writes every bank, so without a region its registers drift to the centre of the banks,
# about 1.5 mm from the pins. The registers right behind the pins are taken out of the region and
# fixed at their pins before repair.
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set region_half [expr {$::env(WEST_PORT_REGION) / 2.0}]
set pins_y {}
foreach bterm [$block getBTerms] {
    if {[string match in_* [$bterm getName]]} {
        set box [$bterm getBBox]
        lappend pins_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
}
set pins_middle [expr {([tcl::mathfunc::min {*}$pins_y] + [tcl::mathfunc::max {*}$pins_y]) / 2.0}]
set region [odb::dbRegion_create $block west_port]
odb::dbBox_create $region [expr {round($core_x0 * $dbu)}] [expr {round(($pins_middle - $region_half) * $dbu)}] \
    [expr {round(($core_x0 + $::env(WEST_PORT_REGION)) * $dbu)}] [expr {round(($pins_middle + $region_half) * $dbu)}]
set members 0
foreach inst [$block getInsts] {
    if {[string match u_ingress_history.u_ingress.u_west_port.* [$inst getName]]} {
        $region addInst $inst
        incr members
    }
}
puts [format "Region west_port: %d cells within %.0f um of the west pins at %.2f um" $members $::env(WEST_PORT_REGION) $pins_middle]
