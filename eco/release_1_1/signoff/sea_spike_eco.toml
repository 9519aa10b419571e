include = "signoff/sea_spike_eco.limits.toml"
# The design and its bench are the patched copy that make eco-sources writes.
design = "build/eco/design.json"
patience = 3

# The reference netlist is the synthesis of the patched RTL, and the layout the changed routed layout.
[files]
synth = "build/eco/flow/synth/sea_spike.v"
def = "build/eco/results/sea_spike.def"
gds = "build/eco/results/final.gds"

# What the change keeps of release 1.0's routed layout
[frozen]
start = "build/flow/results/sea_spike.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["hold49428", "load_slew19265", "u_spike_test.spiked$_DFFE_PP0P_", "u_spike_test.spiked_decision$_DFFE_PP0P_"]
reason = "release 1.1 is a functional change on the signed-off layout of release 1.0, whose outline, pins, placed cells and clock tree stay as they were; the change removes two buffers of the scan paths that it reorders and adds its two registers to the tree"

# The extra rules run on one core for over an hour on this die, and a release of this size leaves them out.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/sea_spike.sdc"]

[[mode]]
name = "func_fresh"
sdc = ["constraints/sea_spike.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sea_spike.sdc"]

[[mode]]
name = "shift_fresh"
sdc = ["constraints/sea_spike.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the floorplan; the RTL has the ports only"

# The functional modes time the scan ports at the shift budget's share of the period (10 of 40 ns).
[[timing.port]]
name = "scan_in*"
modes = ["func", "func_fresh"]
input_ns = [0.0, 2.083]
driver = "sg13g2_buf_1"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func", "func_fresh"]
output_ns = [0.0, 2.083]
driver = "sg13g2_buf_1"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func", "func_fresh"]
driver = "sg13g2_buf_1"
load_ff = 20

# Crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_register_ring.u_coefficient_crossing.acknowledge", "u_register_ring.u_coefficient_crossing.request", "u_register_ring.u_config_crossing.acknowledge", "u_register_ring.u_config_crossing.request", "u_register_ring.u_status_crossing.acknowledge", "u_register_ring.u_status_crossing.request"]
reason = "toggles of the two-phase handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func", "func_fresh"]
from = ["ring_rst_n", "rst_n"]
reason = "asynchronous reset pins, released through a reset synchronizer in each domain that uses them"

[[crossing]]
scheme = "qualified"
from = ["u_register_ring.u_status_crossing.held"]
to = ["u_register_ring.u_status_crossing.destination_data"]
reason = "status snapshot held by the source until the synchronized request toggle loads it"

[[crossing]]
scheme = "qualified"
from = ["u_register_ring.u_config_crossing.held"]
to = ["u_register_ring.u_config_crossing.destination_data"]
reason = "configuration copy held by the source until the synchronized request toggle loads it"

[[crossing]]
scheme = "qualified"
from = ["u_register_ring.u_coefficient_crossing.entries"]
to = ["u_register_ring.u_coefficient_crossing.coefficient_data", "u_register_ring.u_coefficient_crossing.coefficient_tap"]
reason = "coefficient FIFO word held until the synchronized request toggle takes it"

# Bounds on the change, derived from the patch (specification, section "Release 1.1")
[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "cells_removed"
max = 8

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 150

# Hand-off views of release 1.1, built by make handoff from the changed layout
# The LEF and the pin orders must equal those of release 1.0.
[[rebuilt]]
committed = "views/sea_spike.lef"
built = "build/eco/handoff/sea_spike.lef"

[[rebuilt]]
committed = "views/sea_spike_*_pins.csv"
built = "build/eco/handoff/sea_spike_*_pins.csv"

[[rebuilt]]
committed = "views/release_1_1/sea_spike_*.lib"
built = "build/eco/handoff/sea_spike_*.lib"
