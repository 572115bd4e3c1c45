set label $::env(CHECK_LABEL)

# LIBRARIES
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF AO OA SIMPLE SEQ} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

# NETLISTS
# A lane whose netlist is not read stays a black box, as the top's own
# layout and sign-off see it through the lane's views. With the lanes'
# netlists linked, as in flat timing, the SRAMs are instances.
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHECK_DESIGN)
if {$::env(CHECK_LINKED)} {
  set ::lanes_linked 1
}

# CONSTRAINTS
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  puts "FAIL  $label: [file tail $::env(CHECK_SDC)] stops: $message"
  exit 1
}
set srams [get_cells -quiet -hierarchical -filter "ref_name == $::env(SRAM_MACRO)" *]
puts "PASS  $label: [file tail $::env(CHECK_SDC)] read on $::env(CHECK_DESIGN), PARITY $::env(PARITY),\
  [llength $srams] $::env(SRAM_MACRO) instances"
