# SCAN CHAINS
# The scan flops are cut into LANE_SCAN_CHAINS vertical strips of equal count.
# Each chain runs down the west half of its strip and back up the east half,
# so both of its ends lie near the north edge with scan_in and scan_out.
# Within a band of LANE_SCAN_BAND um the direction alternates. A flop that
# matches LANE_SCAN_NO_END (a synchronizer's first stage) never ends a chain.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(LANE_SCAN_CHAINS)
set band [expr {round($::env(LANE_SCAN_BAND) * $dbu)}]

proc snake {flops band descending} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 1] / $band}] $flop
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$descending} {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $rows $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}[lmap flop $row { lindex $flop 2 }]
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc may_end {inst} {
  foreach pattern $::env(LANE_SCAN_NO_END) {
    if {[string match $pattern [$inst getName]]} {
      return 0
    }
  }
  return 1
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]

# ORDER
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $count / $chains}] \
    [expr {($chain + 1) * $count / $chains - 1}]]
  set half [expr {[llength $strip] / 2}]
  set members [concat \
    [snake [lrange $strip 0 [expr {$half - 1}]] $band 1] \
    [snake [lrange $strip $half end] $band 0]]

  set end [expr {[llength $members] - 1}]
  while {$end > 0 && ![may_end [lindex $members $end]]} {
    incr end -1
  }
  set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]
  lappend order $members
}

# STITCH
set tie_net [$block findNet scan_si_low]
unset_dont_touch [get_nets scan_si_low]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $order $chain]

  # scan_in, past an input buffer
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      set out [output_of [$iterm getInst]]
      if {[$out getNet] eq "NULL"} {
        $out connect [odb::dbNet_create $block "scan_in_${chain}_buffered"]
      }
      set net [$out getNet]
    }
  }

  foreach flop $members {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set qn [$flop findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "[$flop getName]_scan_qn"]
    }
    set net [$qn getNet]
  }

  # scan_out, past its buffers to the tie that held it low
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set load $bterm
  set source [$bterm getNet]
  set driver [driver_of $source]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set load [input_of [$driver getInst]]
    set source [$load getNet]
    set driver [driver_of $source]
  }
  $load disconnect
  if {$load eq $bterm} {
    # The port was tied, so it has no buffer of its own. One goes in at the
    # port, so that the last flop drives no port load and no long wire.
    lassign $::env(LANE_PORT_BUFFER) cell in out
    set buffer [odb::dbInst_create $block [[$block getDb] findMaster $cell] "scan_out_${chain}_buffer"]
    [$buffer findITerm $in] connect $net
    set net [odb::dbNet_create $block "scan_out_${chain}_port"]
    [$buffer findITerm $out] connect $net
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {min([$pin xMin], [$core xMax] - [[$buffer getMaster] getWidth])}] \
      [expr {[$core yMax] - [[$buffer getMaster] getHeight]}]
    $buffer setPlacementStatus PLACED
  }
  $load connect $net
  if {[llength [$source getITerms]] + [llength [$source getBTerms]] <= 1} {
    if {$driver ne "NULL"} {
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $source
  }

  puts $report [format "chain %d: %d flops, scan_in\[%d\] -> %s ... %s -> scan_out\[%d\]" \
    $chain [llength $members] $chain [[lindex $members 0] getName] \
    [[lindex $members end] getName] $chain]
}
close $report

odb::dbInst_destroy [$block findInst scan_si_tie]
odb::dbNet_destroy $tie_net
global_connect
puts "Scan stitch: $count flops in $chains chains"
