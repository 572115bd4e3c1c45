# SRAM STACK
# Both SRAMs stand in R0 against the east edge of the core, one above the
# other, so that their pins (M4, on the west edge of each macro) face the
# logic, one grid step apart: stacked flush, the upper SRAM's rd_out[0] pin
# lies 48 nm from the lower one's M4 blockage, which no wire can clear. The
# stack is centred on the core's height. Its origin lies on a
# common multiple of the row height and the M4 pitch, which puts every pin on
# an M4 track.
set block [ord::get_db_block]
set tech [[$block getDb] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set named {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend named [list [$inst getName] $inst]
  }
}
set macros [lmap pair [lsort -index 0 $named] { lindex $pair 1 }]

set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set m4_pitch [[$tech findLayer M4] getPitch]
set y_grid $row_height
while {$y_grid % $m4_pitch} {
  incr y_grid $row_height
}

set stack_height [expr {([llength $macros] - 1) * $y_grid}]
set widest 0
foreach inst $macros {
  set master [$inst getMaster]
  incr stack_height [$master getHeight]
  set widest [expr {max($widest, [$master getWidth])}]
}
set x [expr {[$core xMax] - $widest}]
set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
set y [expr {([$core yMin] + [$core yMax] - $stack_height) / 2 / $y_grid * $y_grid}]

foreach inst $macros {
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "SRAM %s at (%.3f, %.3f) R0" [$inst getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr y [expr {[[$inst getMaster] getHeight] + $y_grid}]
}

# HOLD BUFFER ROOM
# Every SRAM input needs some 50 ps of hold at each corner, about five buffers.
# The rows along the pin edge are held at half density, so that the buffers
# find room next to the pins. The hard keep-out is the row halo of the tap step.
set bottom [[[lindex $macros 0] getBBox] yMin]
set top [[[lindex $macros end] getBBox] yMax]
set halo [expr {round($::env(LANE_MACRO_HALO) * $dbu)}]
set room [expr {round($::env(LANE_SRAM_BUFFER_ROOM) * $dbu)}]
set region [lmap value [list [expr {$x - $halo - $room}] [expr {$bottom - $halo}] \
  [expr {$x - $halo}] [expr {$top + $halo}]] { expr {double($value) / $dbu} }]
create_blockage -region $region -max_density 50
puts [format "Hold buffer room west of the SRAMs: %.3f %.3f %.3f %.3f at 50%%" {*}$region]
