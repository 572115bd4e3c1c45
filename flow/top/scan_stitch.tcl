# SCAN CHAINS
# Each flop belongs to the clock port that reaches its clock pin through
# buffers and clock gates. TOP_SCAN_DOMAINS gives, for each clock, the first
# scan port and the number of chains, so a chain never mixes the two clocks.
# A domain's flops are cut into vertical strips of equal count. Each chain
# runs up the west half of its strip and back down the east half, so that
# both ends lie on the south side, towards the scan pins. A flop that matches
# TOP_SCAN_NO_END (a synchronizer's first stage) never ends a chain.
namespace eval top_scan {}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($::env(TOP_SCAN_BAND) * $dbu)}]

proc top_scan::snake {flops band descending} {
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

proc top_scan::input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc top_scan::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc top_scan::is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# The clock port behind a clock pin, through buffers, inverters and gates.
proc top_scan::clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[input_of $inst] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc top_scan::may_end {inst} {
  foreach pattern $::env(TOP_SCAN_NO_END) {
    if {[string match $pattern [$inst getName]]} {
      return 0
    }
  }
  return 1
}

# A port buffer in the row nearest to a pin. The scan pins lie under a lane,
# so the nearest row is in the spine or the hub; detailed placement makes the
# spot legal.
proc top_scan::port_buffer {name bterm} {
  set block [ord::get_db_block]
  lassign $::env(TOP_SCAN_BUFFER) cell in out
  set master [[$block getDb] findMaster $cell]
  set buffer [odb::dbInst_create $block $master $name]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set spot_x [expr {max([$box xMin], min($x, [$box xMax] - [$master getWidth]))}]
    set distance [expr {abs($spot_x - $x) + abs([$box yMin] - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $spot_x [$box yMin]]
    }
  }
  $buffer setLocation [lindex $best 1] [lindex $best 2]
  $buffer setPlacementStatus PLACED
  return [list $buffer [$buffer findITerm $in] [$buffer findITerm $out]]
}

# DOMAINS
set domains {}
foreach entry $::env(TOP_SCAN_DOMAINS) {
  lassign [split $entry :] clock first chains
  dict set domains $clock [list $first $chains]
}
set flops [dict map {clock entry} $domains { list }]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [top_scan::clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $clock]} {
    utl::error FLW 970 "Scan flop [$inst getName] is clocked from '$clock', which has no chains"
  }
  set box [$inst getBBox]
  dict lappend flops $clock [list [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

# ORDER
set order {}
dict for {clock entry} $domains {
  lassign $entry first chains
  set members [lsort -integer -index 0 [dict get $flops $clock]]
  set count [llength $members]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $members [expr {$chain * $count / $chains}] \
      [expr {($chain + 1) * $count / $chains - 1}]]
    set half [expr {[llength $strip] / 2}]
    set path [concat \
      [top_scan::snake [lrange $strip 0 [expr {$half - 1}]] $band 0] \
      [top_scan::snake [lrange $strip $half end] $band 1]]

    set end [expr {[llength $path] - 1}]
    while {$end > 0 && ![top_scan::may_end [lindex $path $end]]} {
      incr end -1
    }
    set path [concat [lreplace $path $end $end] [list [lindex $path $end]]]
    dict set order [expr {$first + $chain}] [list $clock $path]
  }
}

# STITCH
set tie_net [$block findNet scan_si_low]
unset_dont_touch [get_nets scan_si_low]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {bit entry} $order {
  lassign $entry clock members

  # scan_in, through a new port buffer
  set bterm [$block findBTerm "scan_in\[$bit\]"]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block "scan_in\[$bit\]"]
  }
  lassign [top_scan::port_buffer scan_in_${bit}_buffer $bterm] buffer in out
  $in connect [$bterm getNet]
  set net [odb::dbNet_create $block scan_in_${bit}_buffered]
  $out connect $net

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
  set bterm [$block findBTerm "scan_out\[$bit\]"]
  set load $bterm
  set source [$bterm getNet]
  set driver [top_scan::driver_of $source]
  while {$driver ne "NULL" && [top_scan::is_buffer [$driver getInst]]} {
    set load [top_scan::input_of [$driver getInst]]
    set source [$load getNet]
    set driver [top_scan::driver_of $source]
  }
  $load disconnect
  if {$load eq $bterm} {
    lassign [top_scan::port_buffer scan_out_${bit}_buffer $bterm] buffer in out
    $in connect $net
    set net [odb::dbNet_create $block scan_out_${bit}_port]
    $out connect $net
  }
  $load connect $net
  if {[llength [$source getITerms]] + [llength [$source getBTerms]] <= 1} {
    if {$driver ne "NULL"} {
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $source
  }

  puts $report [format "chain %d: %d flops, scan_in\[%d\] -> %s ... %s -> scan_out\[%d\] (%s)" \
    $bit [llength $members] $bit [[lindex $members 0] getName] \
    [[lindex $members end] getName] $bit $clock]
}
close $report

odb::dbInst_destroy [$block findInst scan_si_tie]
odb::dbNet_destroy $tie_net
global_connect
dict for {clock members} $flops {
  utl::info FLW 973 "Scan stitch: [llength $members] flops on $clock"
}
