include = ["signoff/cfr_lane.limits.toml", "signoff/cfr_lane.common.toml"]
design = "designs/cfr_lane.json"
patience = 3
