include = ["signoff/cfr_lane_parity.limits.toml", "signoff/cfr_lane.common.toml"]
design = "designs/cfr_lane_parity.json"
patience = 3

[files]
synth = "build/parity/lane/synth/cfr_lane_parity.v"
def = "build/parity/lane/final/cfr_lane_parity.def"
gds = "build/parity/lane/final/cfr_lane_parity.gds"

[[macro]]
name = "fakeram7_256x34"
model = ["tb/fakeram7_256x34.sv"]

# The constraints take the product's SRAM and parity from the mode's variables.
[[mode]]
name = "func"
sdc = ["constraints/cfr_lane.func.sdc"]
vars = { SRAM_MACRO = "fakeram7_256x34", PARITY = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/cfr_lane.shift.sdc"]
vars = { SRAM_MACRO = "fakeram7_256x34", PARITY = "1" }

[[fault]]
patch = "tests/faults/sram_stuck_bit_parity.patch"
fails = "bench"

# OUTLINE
# The synthesized parity lane at 54% utilization of a 7,856 um2 core with
# 2.16 um margins, 80.892 x 106.920 um.
[[goal]]
figure = "die_area_um2"
max = 8650
