# Campion-CFR slice top with parity SRAMs (release 3.0), with eight cfr_lane_parity partitions.
kind = "block"
kit = "asap7"
cells = 36000                    # twice the 18,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 1.6                # the top's share of 2.4% at virus power (3% at 1.25 times it)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.83334              # 1.2 GHz, 833.33 ps
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 4.0                  # 250 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                 # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# PORTS
[[timing.port]]
name = ["sym_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT
[[goal]]
figure = "bench_frame_cycles"    # FIGURE frame_cycles, mean cycles between output frames in the sustained workload
max = 320
