# SCAN SWAP
# Every flip-flop becomes the scan flop of the same size and threshold
# (DFFHQNx1 to SDFHx1). Both store D and drive QN, so the function and the
# register names stay. SE goes to scan_en. SI waits on one tie-low net until
# the chains are stitched after global placement. That net is dont_touch, so
# that no step buffers it in the meantime.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  utl::error FLW 901 "The netlist has no scan_en net."
}

set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie [odb::dbInst_create $block $tie_master scan_si_tie]
set tie_net [odb::dbNet_create $block scan_si_low]
[$tie findITerm [lindex $::env(TIELO_CELL_AND_PORT) 1]] connect $tie_net

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> size vt]} {
    lappend kept "[$inst getName] ([$master getName])"
    continue
  }
  set twin [$db findMaster SDFH${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 902 "No scan twin for [$master getName]."
  }

  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_en
  [$inst findITerm SI] connect $tie_net
  incr swapped
}

set_dont_touch [get_nets scan_si_low]
puts "Scan swap: $swapped flip-flops now scan flops, SI on scan_si_low until stitching"
foreach entry $kept {
  puts "Scan swap: left as it is, $entry"
}
