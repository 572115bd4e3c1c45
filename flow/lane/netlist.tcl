read_db $::env(LANE_DB)
set block [ord::get_db_block]

# PHYSICAL CELLS
# Tap, filler and decap cells have no function and no timing view, so they are
# left out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(LANE_NETLIST)

# COPY WITHOUT SCAN OUTPUTS
# The RTL ties the scan outputs low and the chains drive them here, so the
# copy for the equivalence check leaves these ports out. The database on disk
# is not changed.
set dropped 0
foreach bterm [$block getBTerms] {
  foreach pattern $::env(LANE_DROP_PORTS) {
    if {[string match $pattern [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
      incr dropped
      break
    }
  }
}
if {$dropped == 0} {
  utl::error FLW 940 "No port matches $::env(LANE_DROP_PORTS)."
}
utl::info FLW 941 "Netlist copy: $dropped ports left out"

write_verilog -remove_cells $physical $::env(LANE_CHECK_NETLIST)
