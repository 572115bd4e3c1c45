# TIMING REPORT
# Writes REPORTS_DIR/<stage>_timing.rpt: totals, the worst ends at each
# corner, the worst path of each kind, skew and the electrical limits.
proc lane_timing_report {stage} {
  set report $::env(REPORTS_DIR)/${stage}_timing.rpt
  report_tns -digits 1 > $report
  report_wns -digits 1 >> $report
  report_worst_slack -max -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_tns -min -digits 1 >> $report

  foreach corner $::env(CORNERS) {
    report_checks -path_delay max -corner $corner -group_path_count 10 -format end -digits 1 >> $report
    report_checks -path_delay min -corner $corner -group_path_count 10 -format end -digits 1 >> $report
  }
  report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report

  report_clock_skew -digits 1 >> $report
  report_clock_skew -hold -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
  puts "Timing of $stage in $report"
}
