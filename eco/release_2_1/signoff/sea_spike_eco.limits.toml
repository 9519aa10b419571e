include = "signoff/sea_spike.limits.toml"
