# Clock trunk routing for the router

# Route every trunk on the trunk layers, pins aside
set_net_routing -layers $::env(CLOCK_TRUNK_LAYERS) [lmap net $::clock_trunks {get_nets [$net getName]}]
puts "Clock trunks: [llength $::clock_trunks] nets held to $::env(CLOCK_TRUNK_LAYERS)"

# Balance the tree again on global routes
# The tree is built on placement estimates that know nothing of the trunks' double width, and the
# gated branches with the longest trunks came out up to 0.47 ns late once routed, for 0.63 ns of skew.
# Route once, even the tree out on those routes, and leave the real global route to the next step.
global_route -congestion_iterations 30
estimate_parasitics -global_routing
repair_clock_tree -max_skew $::env(CTS_SKEW_LIMIT)
