# SETUP REPAIR AT PLACEMENT
# Synthesis leaves the buffer trees of wide fan-outs and long wires to the
# layout and times its netlist as if they were built, while the stock
# placement repairs slews and loads only. Setup is repaired here on the
# placed layout, so that the placed timing holds the trees that synthesis
# counted on. The clock is still ideal, so the repair may not touch it.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp -verbose

# LEGAL PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
