# Timing of the change's own paths

# Read the routed layout at one corner
set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(FLOW_SRAM_LEFS) {
    read_lef $lef
}
foreach lib $::env(PATH_LIBS) {
    read_liberty $lib
}
read_def $::env(PATH_DEF)
read_spef $::env(PATH_SPEF)

# Apply the mode with its derates
set ::env(SIGNOFF_MODE) $::env(PATH_MODE)
read_sdc $::env(PATH_SDC)
set_propagated_clock [all_clocks]

# Find the worst setup and hold path through each new net
set setup {}
set hold {}
foreach net [get_nets -quiet eco_*] {
    foreach delay {max min} {
        foreach path [find_timing_paths -through $net -path_delay $delay -group_path_count 1] {
            set item [list [get_property $path slack] [get_full_name $net] [get_full_name [get_property $path endpoint]]]
            if {$delay eq "max"} {
                lappend setup $item
            } else {
                lappend hold $item
            }
        }
    }
}
puts "change_paths: mode $::env(PATH_MODE), [llength [get_nets -quiet eco_*]] new nets"
if {[llength $setup] > 0} {
    puts "change_paths: worst setup [lindex [lsort -real -index 0 $setup] 0]"
    puts "change_paths: worst hold [lindex [lsort -real -index 0 $hold] 0]"
}

# Time the scan paths of the enable registers, whose far loads the change takes away
foreach endpoint $::env(PATH_ENDPOINTS) {
    foreach path [find_timing_paths -to [get_pins $endpoint] -path_delay min -group_path_count 1] {
        puts "change_paths: hold at $endpoint [get_property $path slack]"
    }
}
