# Timing repair on the routed layout

# Repair limits, setup and hold on extracted wires, and route the changes again
# Sign-off times the fast corner on lighter wires than this extraction, and a hold path into a memory
# read 0.16 ns less there than here, so the hold margin on routed wires is the larger one. The slew
# and load margins cover the heavier wires of the slow corner in the same way.
repair_routed_timing \
    -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -design_args [list -slew_margin $::env(ROUTED_LIMIT_MARGIN) -cap_margin $::env(ROUTED_LIMIT_MARGIN)]
