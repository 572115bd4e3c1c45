source [file join [file dirname [info script]] timing_report.tcl]

# FULL ROUTE AFTER REPAIR
# The repairs leave their nets to incremental routing, which stops with an
# edge or two over the reserve in the spine. A full route with more rounds
# clears them, and the guides for detailed routing come from it.
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
estimate_parasitics -global_routing

top_timing_report 5_1_grt
