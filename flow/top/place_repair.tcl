# SETUP REPAIR AT PLACEMENT
# Synthesis leaves the buffer trees of wide fan-outs and long wires to the
# layout and times its netlist as if they were built, while the stock
# placement repairs slews and loads only. Setup is repaired here on the
# placed layout, so that the placed timing holds the trees that synthesis
# counted on. The clock is still ideal, so the repair may not touch it.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp -verbose

# LEGAL PLACEMENT
# The guard comb, the clipper and the transmit sum draw the top's densest
# current at virus power, beside the notch where no bump can stand. A site
# of padding on each side spreads them a little.
set hot_cells [get_cells -quiet -hierarchical {u_guard.* u_clip.* u_txsum.*}]
set_placement_padding -instances $hot_cells -left 1 -right 1
utl::info FLW 972 "[llength $hot_cells] guard, clipper and sum cells padded"
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
