include = "signoff/cfr_top.limits.toml"
design = "designs/cfr_top.json"
patience = 4

[files]
synth = "build/top/synth/cfr_top.v"
def = "build/top/final/cfr_top.def"
gds = "build/top/final/cfr_top.gds"

# PORTS
# Scan ports carry data in shift alone. In func they keep a short budget so
# that their hold checks stay in.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.sv"]

[[macro]]
name = "cfr_lane"
lef = "build/lane/views/cfr_lane.lef"
gds = "build/lane/final/cfr_lane.gds"
lib = { slow = "build/lane/views/cfr_lane_slow.lib", typical = "build/lane/views/cfr_lane_typical.lib", fast = "build/lane/views/cfr_lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/cfr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfr_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first placement"

[power]
workload = "+test=virus"

[[fault]]
patch = "tests/faults/sram_stuck_bit.patch"
fails = "bench"
