source [file join [file dirname [info script]] .. lane timing_report.tcl]

# TIMING REPORT
# The lane's report, and the clock latency at each corner with the lanes'
# own insertion delay from their Liberty views counted in, so that the
# skew line covers the top's registers and the lanes' registers together.
proc top_timing_report {stage} {
  lane_timing_report $stage
  set report $::env(REPORTS_DIR)/${stage}_latency.rpt
  file delete $report
  foreach corner $::env(CORNERS) {
    set file [open $report a]
    puts $file "Corner $corner"
    close $file
    report_clock_latency -corner $corner -include_internal_latency -digits 1 >> $report
  }
}
