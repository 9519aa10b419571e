include = "signoff/sea_spike.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/sea_spike.v"
def = "build/flow/results/sea_spike.def"
gds = "build/flow/results/final.gds"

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
input_ns = [0.0, 1.875]
driver = "sg13g2_buf_1"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func", "func_fresh"]
output_ns = [0.0, 1.875]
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
scheme = "synchroniser"
from = ["u_ring_reset.released"]
reason = "the ring domain's synchronized reset, which the clk side of each handshake sees only through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func", "func_fresh"]
from = ["ring_rst_n", "rst_n"]
to = ["u_clk_reset.meta", "u_clk_reset.released", "u_clk_reset_ring.meta", "u_clk_reset_ring.released", "u_ring_reset.meta", "u_ring_reset.released", "u_ring_reset_clk.meta", "u_ring_reset_clk.released"]
reason = "asynchronous reset pins, each released only through a reset synchronizer on the clock of the flops it resets"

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

# Hand-off views of the head's layout, built by make handoff
# These name the top of views/. Earlier releases' views stand in folders of their own, and make
# check-pins holds the new abstract and pin orders to release 2.1's.
[[rebuilt]]
committed = "views/sea_spike.lef"
built = "build/handoff/sea_spike.lef"

[[rebuilt]]
committed = "views/sea_spike_*.lib"
built = "build/handoff/sea_spike_*.lib"

# The pin orders that both neighbours build on
[[rebuilt]]
committed = "views/sea_spike_*_pins.csv"
built = "build/handoff/sea_spike_*_pins.csv"

# The two-cycle reads of the history banks and the statistics memory
# The read paths are timed as two-cycle paths, which the memory wrappers' assertions guard in every bench run.
[[fault]]
patch = "tests/faults/read_in_idle_cycle.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/late_capture.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/early_statistics_capture.patch"
fails = "bench"
