# NORTH EDGE
# Every signal pin, clk and rst_n too, lies on the north edge, which faces the
# spine. The edge is split in proportion to the groups, from west to east:
# search and transmit samples, control and test, frame writes and starts.
# Each group keeps its pins in name and bit order.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set groups {samples {} control {} frame {}}
set keyed {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
  lappend keyed [list $base [expr {$bit eq "" ? 0 : $bit}] $name]
}
foreach entry [lsort -index 0 [lsort -integer -index 1 $keyed]] {
  lassign $entry base bit name
  switch -glob -- $base {
    srch_* - tx_* { dict lappend groups samples $name }
    wr_* - frm_* { dict lappend groups frame $name }
    default { dict lappend groups control $name }
  }
}

set corner 2.0
set start [expr {double([$die xMin]) / $dbu + $corner}]
set usable [expr {double([$die dx]) / $dbu - 2 * $corner}]
set total [llength $keyed]
dict for {group names} $groups {
  set span [expr {$usable * [llength $names] / $total}]
  set region [format "top:%.3f-%.3f" $start [expr {$start + $span}]]
  set_io_pin_constraint -region $region -pin_names $names
  set_io_pin_constraint -group -order -pin_names $names
  puts [format "Pins %-8s %3d on %s" $group [llength $names] $region]
  set start [expr {$start + $span}]
}
