source [file join [file dirname [info script]] timing_report.tcl]

# PARASITICS BY CORNER
# The stock report reads the extracted SPEF once for all corners, which
# leaves hold at the fast corner a few ps away from sign-off. Each corner
# reads it for itself.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
top_timing_report 6_final
report_design_area >> $::env(REPORTS_DIR)/6_final_timing.rpt
