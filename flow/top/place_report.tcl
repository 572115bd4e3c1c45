# PLACED TOP
# Run on the placed database with the slow libraries alone and the
# functional constraints of sign-off.
set platform $::env(PLATFORM_DIR)
foreach vt {RVT LVT SLVT} {
  foreach path [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    if {![string match *250407* $path]} {
      read_liberty $path
    }
  }
}
read_liberty $::env(LANE_VIEWS)/cfr_lane_slow.lib
read_db $::env(TOP_DB)
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set reports $::env(TOP_REPORTS)
file mkdir $reports

# TIMING AT SS
set report $reports/place_timing.rpt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 30 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
check_setup -verbose >> $report

# ENDPOINTS BY UNIT
# Failing setup endpoints counted by the unit that holds them.
set failing {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0] {
  set pin [get_full_name [get_property $path endpoint]]
  regexp {^([A-Za-z0-9_]+)} $pin -> unit
  dict incr failing $unit
}
set file [open $reports/place_failing_units.rpt w]
dict for {unit count} $failing {
  puts $file [format "%-24s %6d" $unit $count]
}
close $file

# ROUTING CONGESTION
# The spine's height is set by this map, not by its cells.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt -verbose
