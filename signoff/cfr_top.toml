include = ["signoff/cfr_top.limits.toml", "signoff/cfr_top.bumps.toml", "signoff/cfr_top.common.toml"]
design = "designs/cfr_top.json"
patience = 4
