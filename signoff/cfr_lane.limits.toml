# Campion-CFR subcarrier lane, hardened and placed eight times in cfr_top.
kind = "block"
kit = "asap7"
cells = 52000                    # twice the 26,000-cell estimate

[limits]
ir_drop_pct = 0.8                # the lane's share of 2.4% at virus power (3% at 1.25 times it)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_256x32 = 4.0

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.90909              # 1.1 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                 # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# OUTLINE
# Fixed at RTL freeze: the synthesized lane at 54% utilization of a 7,660 um2
# core with 2.16 um margins, 79.974 x 105.570 um.
[[goal]]
figure = "die_area_um2"
max = 8450
