# LIBRARIES OF ONE CORNER
# Each corner is written in a session of its own. With several corners loaded
# the fast view would take the slow clock-to-output.
set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)
set tag [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group date} {INVBUF 220122 AO 211120 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*] 0]
  }
}
foreach view $::env(HANDOFF_BLOCK_VIEWS) {
  read_liberty [string map [list CORNER $corner] $view]
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# write_timing_model would count the clock port's driving cell into every
# arc, so the views read a copy of the constraints in which set_driving_cell
# leaves out the clock ports. The top's constraints drive all inputs and are
# changed in that line alone. The lane's leave out the clock already, and
# ::lane_views skips the line that drives it.
set file [open $::env(HANDOFF_SDC)]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell .*)\[all_inputs\]$} $text {\1[all_inputs -no_clocks]} text
set driven [regexp -all -line {^set_driving_cell .*\[all_inputs -no_clocks\]$} $text]
if {$driven != 1} {
  error "$::env(HANDOFF_SDC): $driven set_driving_cell lines on the inputs but the clocks, expected one"
}
set sdc $out/$design.views_${mode}_$corner.sdc
set file [open $sdc w]
puts -nonewline $file $text
close $file

# The view leaves out the derates, which the next level adds to the block as
# to any cell. The routed tree's latency stays in the view.
set ::lane_views 1
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_timing_derate
set_clock_latency -source 0 [all_clocks]

# The shift constraints hold scan_en and test_mode high, which would leave
# both pins without arcs. The chip switches scan_en between shift and
# capture at the shift clock, so the shift view is written with both pins
# free and its arcs cover the paths of either value.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}

# VIEWS
# The routing obstructions of the notch kept the router out of it. In the
# abstract they would block every layer there, and the notch must stay free
# for the next level, so they are dropped in this session.
foreach obstruction [[ord::get_db_block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
set name [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
write_timing_model -library_name $name $out/$name.lib
# The abstract follows the shapes. Blocking every used layer, as the lane's
# abstract does, would cover the notch too, since the die is its bounding box.
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef $out/$design.lef
}
file delete $sdc
