source [file join [file dirname [info script]] timing_report.tcl]
set block [ord::get_db_block]

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
top_timing_report 4_cts_before_repair

# REPAIR
set cells_before [llength [$block getInsts]]
repair_timing_helper

# CLOCK BUFFERS
# Leaf buffers sit in the register clusters they drive and switch every
# cycle. Two sites of padding on each side keep them apart.
set clock_buffers [get_cells -quiet clkbuf_*]
set_placement_padding -instances $clock_buffers -left 2 -right 2
utl::info FLW 974 "[llength $clock_buffers] clock buffers padded"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "Repair after the tree: [expr {[llength [$block getInsts]] - $cells_before}] cells added"
top_timing_report 4_cts
