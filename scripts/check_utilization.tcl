# Utilization check of sea_spike

set failures 0

# Print one finding and count a failure
proc report {ok name detail} {
    global failures
    if {!$ok} {
        incr failures
    }
    puts [format "%-5s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# Stop on a missing input
proc stop {message} {
    puts "check_utilization: $message"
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

# Check the kit's views before the first read
set platform [setting FLOW_PLATFORM]
set lefs [list [input_file $platform/lef/sg13g2_tech.lef] [input_file $platform/lef/sg13g2_stdcell.lef]]
foreach lef [setting FLOW_SRAM_LEFS] {
    lappend lefs [input_file $lef]
}

# Measure the areas of one DEF in a database of its own
# Fill cells are left out. Tap cells count as standard cells, although this kit has none, and so do decap and antenna cells.
proc measure {def} {
    global lefs
    puts "Reading $def"
    set db [odb::dbDatabase_create]
    foreach lef $lefs {
        odb::read_lef $db $lef
    }
    if {[odb::read_def [$db getTech] [input_file $def]] eq "NULL"} {
        stop "cannot read $def"
    }
    set block [[$db getChip] getBlock]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set areas [dict create cells 0.0 macros 0.0 fill 0.0 taps 0.0 spares 0.0]
    set counts [dict create cells 0 macros 0 fill 0 taps 0 spares 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {[$master isBlock]} {
            set kind macros
        } elseif {$type eq "CORE_SPACER" && [string match *fill* [$master getName]]} {
            set kind fill
        } else {
            set kind cells
            if {$type eq "CORE_WELLTAP"} {
                dict incr counts taps
                dict set areas taps [expr {[dict get $areas taps] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
            }
            if {[string match spare_* [$inst getName]]} {
                dict incr counts spares
                dict set areas spares [expr {[dict get $areas spares] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
            }
        }
        dict incr counts $kind
        dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
    set core [$block getCoreArea]
    set result [dict create areas $areas counts $counts width [expr {[$core dx] / $dbu}] height [expr {[$core dy] / $dbu}]]
    odb::dbDatabase_destroy $db
    if {[dict get $result width] <= 0 || [dict get $result height] <= 0 || [dict get $counts cells] == 0} {
        stop "$def has no rows or no standard cells"
    }
    dict set result core [expr {[dict get $result width] * [dict get $result height]}]
    dict set result utilization [expr {100.0 * ([dict get $areas cells] + [dict get $areas macros]) / [dict get $result core]}]
    dict set result design_utilization [expr {100.0 * ([dict get $areas cells] - [dict get $areas spares] + [dict get $areas macros]) / [dict get $result core]}]
    return $result
}

# Print the figures of one DEF
proc describe {figures} {
    dict with figures {
        puts [format "  core %.2f x %.2f um, %.0f um2" $width $height $core]
        puts [format "  standard cells %d, %.0f um2, tap cells included (%d, %.0f um2)" \
            [dict get $counts cells] [dict get $areas cells] [dict get $counts taps] [dict get $areas taps]]
        puts [format "  spare cells among them %d, %.0f um2" [dict get $counts spares] [dict get $areas spares]]
        puts [format "  macros %d, %.0f um2" [dict get $counts macros] [dict get $areas macros]]
        puts [format "  fill cells left out %d, %.0f um2" [dict get $counts fill] [dict get $areas fill]]
    }
}

puts "Placed design"
# Take the figure of release 3.0's netlist in the fixed die, which the specification derives
set target 53.2
set tolerance 0.5
set placed [measure [setting CHECK_DEF]]
describe $placed
# Hold the design's cells to the target, and count the spare cells in the block's figure
report [expr {abs([dict get $placed design_utilization] - $target) <= $tolerance}] "placed utilization" \
    [format "%.2f%% of the core without the spare cells, target %.1f%% +- %.1f" [dict get $placed design_utilization] $target $tolerance]
puts [format "INFO  %-24s %.2f%% of the core, %.2f points of spare cells" "with the spare cells" \
    [dict get $placed utilization] [expr {[dict get $placed utilization] - [dict get $placed design_utilization]}]]

# Compare the routed design with the placed one
# Growth has no limit of its own: hold buffers have their own share limit in the layout check, and routability
# is judged by the router. The core and the macros must match, or the two DEFs are not of one floorplan.
if {[info exists ::env(CHECK_ROUTED_DEF)] && $::env(CHECK_ROUTED_DEF) ne ""} {
    puts "Routed design"
    set routed [measure $::env(CHECK_ROUTED_DEF)]
    describe $routed
    set placed_cells [dict get $placed areas cells]
    set routed_cells [dict get $routed areas cells]
    set same_plan [expr {abs([dict get $routed core] - [dict get $placed core]) < 1.0 \
        && abs([dict get $routed areas macros] - [dict get $placed areas macros]) < 1.0}]
    report $same_plan "same floorplan" [format "core %.0f and %.0f um2, macros %.0f and %.0f um2, placed and routed" \
        [dict get $placed core] [dict get $routed core] [dict get $placed areas macros] [dict get $routed areas macros]]
    puts [format "INFO  %-24s %.2f%% of the core, %+.2f points since placement" "routed utilization" \
        [dict get $routed utilization] [expr {[dict get $routed utilization] - [dict get $placed utilization]}]]
    puts [format "INFO  %-24s %+d cells, %+.0f um2, %+.1f%% of the placed cell area" "cell growth" \
        [expr {[dict get $routed counts cells] - [dict get $placed counts cells]}] [expr {$routed_cells - $placed_cells}] \
        [expr {100.0 * ($routed_cells - $placed_cells) / $placed_cells}]]
}

puts "check_utilization: [expr {$failures ? "$failures failed" : "all passed"}]"
exit [expr {$failures ? 1 : 0}]
