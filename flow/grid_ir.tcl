# Static IR drop with the chip's TopMetal2 absent

# Read the routed layout at the slow corner
define_corners slow
foreach lib $::env(GRID_IR_LIBS) {
    read_liberty -corner slow $lib
}
read_db $::env(GRID_IR_ODB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(GRID_IR_SDC)
set_propagated_clock [all_clocks]
source $::env(GRID_IR_LAYER_RC)
estimate_parasitics -placement

# Feed each TopMetal1 strap at its two ends only
# With no TopMetal2 above the block, current can enter only where the chip's ring meets the straps at
# the north and south edges, which is the worst case that the block's share of the drop must cover.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results {}
foreach {net volts} [list VDD $::env(GRID_IR_VOLTS) VSS 0.0] {
    set sources [file join $::env(GRID_IR_WORK) $net.sources.csv]
    set channel [open $sources w]
    set straps 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" || [$box getDY] < [$box getDX]} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set width [expr {double([$box getDX]) / $dbu}]
            puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x [expr {[$box yMin] / double($dbu) + $width / 2}] $width $volts]
            puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x [expr {[$box yMax] / double($dbu) - $width / 2}] $width $volts]
            incr straps
        }
    }
    close $channel
    if {$straps == 0} {
        error "grid_ir: $net has no TopMetal1 strap"
    }
    puts "grid_ir: $net fed at both ends of $straps TopMetal1 straps"
    analyze_power_grid -net $net -corner slow -vsrc $sources \
        -voltage_file [file join $::env(GRID_IR_WORK) $net.voltage.csv]
}
