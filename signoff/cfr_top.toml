include = ["signoff/cfr_top.limits.toml", "signoff/cfr_top.bumps.toml", "signoff/cfr_top.common.toml"]
design = "designs/cfr_top.json"
patience = 4

[files]
synth = "build/top/synth/cfr_top.v"
def = "build/top/final/cfr_top.def"
gds = "build/top/final/cfr_top.gds"
