[vars]
workload = "virus"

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first placement"

# Sign-off measures virus power. The sustained workload's power is measured
# with -D workload=workload.
[power]
workload = "+test=$workload +period_ns=0.83333"

# GOALS
# Release 2.0's 1.2 GHz grade, which release 3.0 keeps: the clock at most
# 833.34 ps, and virus power no higher than release 1.2's goal at 9% more
# clock.
[[goal]]
figure = "period_ns"
max = 0.83334

[[goal]]
figure = "power_mw"
max = 28.0
