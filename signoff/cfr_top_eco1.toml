include = ["signoff/cfr_top.limits.toml", "signoff/cfr_top.bumps.toml", "signoff/cfr_top.common.toml"]
name = "cfr_top-eco1"
design = "designs/cfr_top_eco1.json"
patience = 4

# The RTL and testbench are release 1.0's with the patches of eco/output_zero
# applied (make eco-sources), and the layout is release 1.0's routed top
# changed by flow/top/eco_output_zero.tcl.
[files]
synth = "build/eco1/synth/cfr_top.v"
def = "build/eco1/final/cfr_top.def"
gds = "build/eco1/final/cfr_top.gds"

[frozen]
start = "build/top/final/cfr_top.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 adds the gates that hold out_data at zero outside frames; each takes the place of a run of fill and decap cells exactly its width, and the check leaves fill out"

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
