# LIBRARIES OF ONE CORNER
# Each corner is written in a session of its own. With several corners loaded
# the fast view would take the slow clock-to-output.
set corner $::env(LANE_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF AO OA SIMPLE SEQ} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] 0]
  }
}
read_liberty $lib_dir/$::env(SRAM_MACRO).lib
read_db $::env(LANE_DB)
read_spef $::env(LANE_SPEF)

# CONSTRAINTS
# The view leaves out the clock's driver and the derates, which the top adds
# to the lane as to any cell. The routed tree's latency stays in the view.
set ::lane_views 1
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
set_clock_latency -source 0 [all_clocks]

# VIEWS
set design $::env(LANE_DESIGN)
write_timing_model -library_name ${design}_$corner $::env(LANE_VIEWS)/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(LANE_VIEWS)/$design.lef
}
