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
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "Repair after the tree: [expr {[llength [$block getInsts]] - $cells_before}] cells added"
top_timing_report 4_cts
