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
read_liberty $::env(LANE_VIEWS)/$::env(LANE_DESIGN)_slow.lib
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

# SCAN PORTS
# The functional constraints take the setup checks off scan_in and scan_out.
# That holds while scan_in reaches only the lanes' scan inputs, which the
# lane's equivalence check covers, and scan inputs (SI) of flip-flops whose
# SE is 0 under the case analysis, and while no cell reads scan_out. Any
# other pin is listed and fails the report.
set breaches {}
set reached 0
foreach pin [get_fanout -from [get_ports {scan_in[*]}] -endpoints_only] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set port [get_property $pin lib_pin_name]
  if {$master eq $::env(LANE_DESIGN) && [string match {scan_in*} $port]} {
    incr reached
    continue
  }
  if {[string match SDF* $master] && $port eq "SI"} {
    set enable [lindex [get_pins [get_full_name $cell]/SE] 0]
    if {[sta::pin_sim_logic_value $enable] eq "0"} {
      incr reached
      continue
    }
  }
  lappend breaches "scan_in reaches [get_full_name $pin] ($master)"
}
foreach port [get_ports {scan_out[*]}] {
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
    if {[get_property $pin direction] ne "output"} {
      lappend breaches "[get_full_name $port] is read by [get_full_name $pin]"
    }
  }
}
set file [open $reports/place_scan_ports.rpt w]
puts $file "scan_in endpoints: $reached, each a lane scan input or a deselected SI"
foreach breach $breaches {
  puts $file "FAIL  $breach"
}
puts $file [expr {[llength $breaches] ? "FAIL" : "PASS"}]
close $file
if {[llength $breaches]} {
  utl::error FLW 960 "Scan ports: [llength $breaches] paths that the functional constraints must time"
}

# ROUTING CONGESTION
# The spine's height is set by this map, not by its cells.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt -verbose
