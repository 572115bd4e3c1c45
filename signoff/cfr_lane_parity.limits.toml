# Campion-CFR subcarrier lane with parity SRAMs (release 3.0), hardened and placed eight times in cfr_top_parity.
kind = "block"
kit = "asap7"
cells = 52000                    # twice the 26,000-cell estimate

[limits]
ir_drop_pct = 0.8                # the lane's share of 2.4% at virus power (3% at 1.25 times it)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_256x34 = 4.0

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.83334              # 1.2 GHz, 833.33 ps
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                 # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]
