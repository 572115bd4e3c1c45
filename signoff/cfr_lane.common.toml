[vars]
workload = "virus"

[files]
synth = "build/lane/synth/cfr_lane.v"
def = "build/lane/final/cfr_lane.def"
gds = "build/lane/final/cfr_lane.gds"

# PORTS
# Every lane port is registered at the lane boundary, so the lane keeps a
# quarter of the period on each side and the top the rest.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.208]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/cfr_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfr_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first placement"

# Sign-off measures virus power. The sustained workload's power is measured
# with -D workload=workload.
[power]
workload = "+test=$workload +period_ns=0.83333"

[[fault]]
patch = "tests/faults/sram_stuck_bit.patch"
fails = "bench"

# RELEASE 2.0 GOALS
# The 1.2 GHz grade: the clock at most 833.34 ps, and virus power no higher
# than release 1.2's goal at 9% more clock.
[[goal]]
figure = "period_ns"
max = 0.83334

[[goal]]
figure = "power_mw"
max = 28.0
