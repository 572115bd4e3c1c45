# PLACED LANE
# The layout leaves the flow as DEF too, since the open tools and sign-off
# cannot read this database.
write_def $::env(RESULTS_DIR)/3_place.def

# TIMING AT SS
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report

