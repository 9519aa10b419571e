# Layer parasitics of sea_spike

# Take the platform's values for wires
source $::env(PLATFORM_DIR)/setRC.tcl

# Give the vias the kit's resistance
# The platform gives a via 2 ohms in estimates and writes 0.002 ohms into the database, which the
# extraction of routed wires then takes. The kit's technology LEF has 20 ohms a cut up to Via4, and
# sign-off extracts with that: it found a memory clock branch 4.5 times as resistive as the flow did.
foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
