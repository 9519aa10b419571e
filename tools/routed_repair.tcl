# Timing repair on the routed layout

# Tighten the data transition limit by the margin for this repair alone
# repair_routed_timing calls repair_design only where a limit is broken on its own extraction, so a
# slew margin passed to repair_design never acted: the nets that sign-off read at 0.813 ns were under
# 0.8 ns here, and none was repaired. The limit returns to the constraint's value before the step ends.
set transition_limit [expr {$::env(DATA_TRANSITION_LIMIT) * (1 - $::env(ROUTED_LIMIT_MARGIN) / 100.0)}]
set_max_transition $transition_limit [current_design]
puts "Routed repair: data transitions held to $transition_limit ns"

# Repair limits, setup and hold on extracted wires, and route the changes again
# Sign-off times the fast corner on lighter wires than this extraction, and a hold path into a memory
# read 0.16 ns less there than here, so the hold margin on routed wires is the larger one. The load
# margin covers the heavier wires of the slow corner in the same way.
repair_routed_timing \
    -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -design_args [list -cap_margin $::env(ROUTED_LIMIT_MARGIN)]

# Restore the limit
set_max_transition $::env(DATA_TRANSITION_LIMIT) [current_design]

# Widen the trunks' tapers
# The flow sources this hook inside a procedure, and the taper script's procedures share its variables
# as globals, so it runs at the global level.
uplevel #0 [list source $::env(TRUNK_TAPERS_TCL)]

# Stop on any wiring fault
source [file join [file dirname [info script]] wiring_check.tcl]
