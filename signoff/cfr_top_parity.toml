include = ["signoff/cfr_top_parity.limits.toml", "signoff/cfr_top_parity.bumps.toml", "signoff/cfr_top.common.toml"]
design = "designs/cfr_top_parity.json"
patience = 4

[files]
synth = "build/parity/top/synth/cfr_top_parity.v"
def = "build/parity/top/final/cfr_top_parity.def"
gds = "build/parity/top/final/cfr_top_parity.gds"

[[macro]]
name = "fakeram7_256x34"
model = ["tb/fakeram7_256x34.sv"]

[[macro]]
name = "cfr_lane_parity"
lef = "build/parity/lane/views/cfr_lane_parity.lef"
gds = "build/parity/lane/final/cfr_lane_parity.gds"
lib = { slow = "build/parity/lane/views/cfr_lane_parity_slow.lib", typical = "build/parity/lane/views/cfr_lane_parity_typical.lib", fast = "build/parity/lane/views/cfr_lane_parity_fast.lib" }

# The constraints take the product's SRAM and parity from the mode's variables.
[[mode]]
name = "func"
sdc = ["constraints/cfr_top.func.sdc"]
vars = { SRAM_MACRO = "fakeram7_256x34", PARITY = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/cfr_top.shift.sdc"]
vars = { SRAM_MACRO = "fakeram7_256x34", PARITY = "1" }

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["g_parity[0].u_parity_sync.request", "g_parity[0].u_parity_sync.acknowledge",
        "g_parity[1].u_parity_sync.request", "g_parity[1].u_parity_sync.acknowledge",
        "g_parity[2].u_parity_sync.request", "g_parity[2].u_parity_sync.acknowledge",
        "g_parity[3].u_parity_sync.request", "g_parity[3].u_parity_sync.acknowledge",
        "g_parity[4].u_parity_sync.request", "g_parity[4].u_parity_sync.acknowledge",
        "g_parity[5].u_parity_sync.request", "g_parity[5].u_parity_sync.acknowledge",
        "g_parity[6].u_parity_sync.request", "g_parity[6].u_parity_sync.acknowledge",
        "g_parity[7].u_parity_sync.request", "g_parity[7].u_parity_sync.acknowledge",
        "g_parity[8].u_parity_sync.request", "g_parity[8].u_parity_sync.acknowledge",
        "g_parity[9].u_parity_sync.request", "g_parity[9].u_parity_sync.acknowledge",
        "g_parity[10].u_parity_sync.request", "g_parity[10].u_parity_sync.acknowledge",
        "g_parity[11].u_parity_sync.request", "g_parity[11].u_parity_sync.acknowledge",
        "g_parity[12].u_parity_sync.request", "g_parity[12].u_parity_sync.acknowledge",
        "g_parity[13].u_parity_sync.request", "g_parity[13].u_parity_sync.acknowledge",
        "g_parity[14].u_parity_sync.request", "g_parity[14].u_parity_sync.acknowledge",
        "g_parity[15].u_parity_sync.request", "g_parity[15].u_parity_sync.acknowledge"]
reason = "four-phase request and acknowledge of the sixteen parity-event crossings, one for each SRAM of each lane, each through a two-flop cfr_sync as the error events"

[[fault]]
patch = "tests/faults/sram_stuck_bit_parity.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/parity_clear_wins.patch"
fails = "bench"

# The reset checks of the bench, each failed by a fault of its own, as in
# release 2.0, on release 3.0's bench.
[[fault]]
patch = "tests/faults/bist_start_resent.patch"
command = "make -s PARITY=1 bench-core-down-access"
says = "ran a second time after the core reset"

[[fault]]
patch = "tests/faults/status_read_live_parity.patch"
command = "make -s PARITY=1 bench-core-down-access"
says = "not the snapshot from before the reset"

[[fault]]
patch = "tests/faults/core_up_late.patch"
command = "make -s PARITY=1 bench-core-down-access"
says = "STATUS read still refused"

[[fault]]
patch = "tests/faults/refused_read_data.patch"
command = "make -s PARITY=1 bench-core-down-access"
says = "refused STATUS read after the core reset"

[[fault]]
patch = "tests/faults/reset_source_drop.patch"
command = "make -s PARITY=1 bench-reset-in-traffic"
says = "core reset of 40 clk edges has sym_valid high at"

# OUTLINE
# Five parity lanes of 80.892 um with 5 um channels and 2 um edges give the
# width, 428.46 um, and 1.6:1 the height, 267.788 um. The figure counts the
# bounding box, notch included.
[[goal]]
figure = "die_area_um2"
max = 114800
