# DRC of release 2.1 with the kit's extra rules
# The release run leaves the extra rules out at this size, so this run adds them once, on its own.
include = "signoff/sea_spike_eco.limits.toml"
# The DRC reads the GDS alone, so the design file is the sources' own.
design = "design.json"
patience = 3

[vars]
layout = "build/eco/results"

[files]
synth = "build/eco/flow/synth/sea_spike.v"
def = "$layout/sea_spike.def"
gds = "$layout/final.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
