set top $::env(SYNTH_TOP)
set reports $::env(SYNTH_REPORTS)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $reports
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# RVT is read first, so that it sets the units and gives the registers.
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF_${vt}_SS_nldm_220122.lib.gz AO_${vt}_SS_nldm_211120.lib.gz
                 OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                 SEQ_${vt}_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
foreach lib [concat $::env(SYNTH_MACRO_LIBS) [list $lib_dir/$::env(SRAM_MACRO).lib]] {
  read_liberty $lib
}

# CELLS
# The platform's bar on the smallest and fractional sizes is kept, for routing.
# DFFHQx4 has no scan twin, and scan cells come in only with the scan swap
# after the floorplan, which maps each DFFHQN to the SDFH of the same size.
# Flops and clock gates stay RVT.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DHL* DLL*
  DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL
}
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

# AIM
# SYNTH_AIM is the share of the clock period that synthesis builds for (1
# unless the level sets it).
if {[info exists ::env(SYNTH_AIM)]} {
  set_layout_estimate -figures [list aim $::env(SYNTH_AIM)]
}

# REGISTERS
# Registers keep their names and polarity, so that the sign-off register
# checks and the equivalence check can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# SOURCES
set blackboxes {}
foreach module $::env(SYNTH_MACROS) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_FILES)
# Modules are kept for the count by unit, with logic optimised across them.
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated clock gates stay as written, also where an enable is constant.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -effort high -stages $reports/stages

# THRESHOLD SHARE
# SLVT may make up at most 28% of the cells, for leakage.
set counts {R 0 L 0 SL 0}
set total 0
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [get_property $cell ref_name] -> vt]} {
    dict incr counts $vt
    incr total
  }
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set text [format "RVT %d LVT %d SLVT %d of %d cells, SLVT %.1f%%" \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] $total $share]
set channel [open $reports/thresholds.txt w]
puts $channel $text
close $channel
puts $text
if {$share > 28.0} {
  error "SLVT share $share% is over 28%"
}

report_results > $reports/results.txt
report_cell_usage > $reports/cells_by_module.txt
report_cell_usage -flat > $reports/cells.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
write_register_record $reports/registers.tsv
write_netlist -flat -paths $::env(SYNTH_NETLIST)
