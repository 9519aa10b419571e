# DRC of the head's layout with the kit's extra rules
# make signoff leaves the extra rules out at this size, so this run adds them once, on its own. It needs
# about 10 GB and runs for hours on one core: start it with no other sign-off run beside it.
include = "signoff/sea_spike.limits.toml"
# The DRC reads the GDS alone, so the design file is the sources' own.
design = "design.json"
patience = 5

[files]
synth = "build/flow/synth/sea_spike.v"
def = "build/flow/results/sea_spike.def"
gds = "build/flow/results/final.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
