include = ["signoff/cfr_top.limits.toml", "signoff/cfr_top.bumps.toml", "signoff/cfr_top.common.toml"]
design = "designs/cfr_top.json"
patience = 4

[files]
synth = "build/top/synth/cfr_top.v"
def = "build/top/final/cfr_top.def"
gds = "build/top/final/cfr_top.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.sv"]

[[macro]]
name = "cfr_lane"
lef = "build/lane/views/cfr_lane.lef"
gds = "build/lane/final/cfr_lane.gds"
lib = { slow = "build/lane/views/cfr_lane_slow.lib", typical = "build/lane/views/cfr_lane_typical.lib", fast = "build/lane/views/cfr_lane_fast.lib" }

# The constraints take the product's SRAM and parity from the mode's variables.
[[mode]]
name = "func"
sdc = ["constraints/cfr_top.func.sdc"]
vars = { SRAM_MACRO = "fakeram7_256x32", PARITY = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/cfr_top.shift.sdc"]
vars = { SRAM_MACRO = "fakeram7_256x32", PARITY = "0" }

[[fault]]
patch = "tests/faults/sram_stuck_bit.patch"
fails = "bench"

# The reset checks of the bench, each failed by a fault of its own. The
# command runs the bench run that holds the check, and the check's own message
# shows that it fired.
[[fault]]
patch = "tests/faults/bist_start_resent.patch"
command = "make -s bench-core-down-access"
says = "ran a second time after the core reset"

[[fault]]
patch = "tests/faults/status_read_live.patch"
command = "make -s bench-core-down-access"
says = "not the snapshot from before the reset"

[[fault]]
patch = "tests/faults/core_up_late.patch"
command = "make -s bench-core-down-access"
says = "STATUS read still refused"

[[fault]]
patch = "tests/faults/refused_read_data.patch"
command = "make -s bench-core-down-access"
says = "refused STATUS read after the core reset"

[[fault]]
patch = "tests/faults/reset_source_drop.patch"
command = "make -s bench-reset-in-traffic"
says = "core reset of 40 clk edges has sym_valid high at"
