# Timing model without the derate

# Read a file name from the environment
proc input_file {name} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        puts "underated_model: $name names no file"
        exit 1
    }
    return $::env($name)
}

# Load the block on the original libraries and the extraction
read_db [input_file HANDOFF_ODB]
foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_spef [input_file HANDOFF_SPEF]

# Leave the derates in the session, where the model writer does not see them
set kept {}
set channel [open [input_file HANDOFF_SDC] r]
foreach line [split [string map [list "\\\n" " "] [read $channel]] "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        lappend kept $line
    }
}
close $channel
set constraints [file join $::env(HANDOFF_WORK) constraints.sdc]
set channel [open $constraints w]
puts $channel [join $kept "\n"]
close $channel
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# Write the model
write_timing_model -library_name sea_spike_slow_func -cell_name sea_spike $::env(HANDOFF_OUTPUT)
puts "underated_model: wrote $::env(HANDOFF_OUTPUT) with the mode's derates in the session only"
