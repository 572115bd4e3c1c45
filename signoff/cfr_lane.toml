include = ["signoff/cfr_lane.limits.toml", "signoff/cfr_lane.common.toml"]
design = "designs/cfr_lane.json"
patience = 3

[files]
synth = "build/lane/synth/cfr_lane.v"
def = "build/lane/final/cfr_lane.def"
gds = "build/lane/final/cfr_lane.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.sv"]

# The constraints take the product's SRAM and parity from the mode's variables.
[[mode]]
name = "func"
sdc = ["constraints/cfr_lane.func.sdc"]
vars = { SRAM_MACRO = "fakeram7_256x32", PARITY = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/cfr_lane.shift.sdc"]
vars = { SRAM_MACRO = "fakeram7_256x32", PARITY = "0" }

[[fault]]
patch = "tests/faults/sram_stuck_bit.patch"
fails = "bench"
