# CONGESTION AFTER PLACEMENT
# A global route of the placed lane, without timing, for its congestion report
# and the use of each layer. Nothing is saved.
read_db $::env(LANE_DB)
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -allow_congestion -critical_nets_percentage 0 -verbose \
  -congestion_report_file $::env(LANE_CONGESTION)
