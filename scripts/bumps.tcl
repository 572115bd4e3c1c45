set pitch 50.0
set site 50.0      ;# the array's cell, which no other bump may enter
set pad 25.0       ;# the bump's landing on M9, half the pitch
set points_per_strap 5

read_db $::env(TOP_DB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $unit}]
set height [expr {double([$die yMax]) / $unit}]

# NOTCH
# The placement blockage that reaches the die's north-east corner.
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch $box
  }
}
if {$notch eq ""} {
  utl::error FLW 962 "No notch blockage at the die's north-east corner"
}
set notch_x [expr {double([$notch xMin]) / $unit}]
set notch_y [expr {double([$notch yMin]) / $unit}]

# GRID
# The load is densest in the upper lane row and in the hub beside the
# notch's inner corner, so the array is anchored there. The top row of cells
# ends at the north edge and one column ends at the notch's west edge. Rows
# then step south and columns both ways at the pitch while a whole cell fits
# on the die, and no cell may reach over the notch.
set row_y [expr {$height - $site / 2}]
while {$row_y - $pitch - $site / 2 >= 0} {
  set row_y [expr {$row_y - $pitch}]
}
set first_x [expr {$notch_x - $site / 2}]
while {$first_x - $pitch - $site / 2 >= 0} {
  set first_x [expr {$first_x - $pitch}]
}
set columns [expr {int(floor(($width - ($first_x - $site / 2)) / $pitch))}]
set bumps {}
for {set row 0} {$row_y + $row * $pitch + $site / 2 <= $height + 1e-6} {incr row} {
  set y [expr {$row_y + $row * $pitch}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$first_x + $column * $pitch}]
    set x0 [expr {$x - $site / 2}]
    set x1 [expr {$x + $site / 2}]
    set y0 [expr {$y - $site / 2}]
    set y1 [expr {$y + $site / 2}]
    if {$x1 > $width + 1e-6} continue
    if {$x1 > $notch_x + 1e-6 && $y1 > $notch_y + 1e-6} continue
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    lappend bumps [list $net $x $y $x0 $y0 $x1 $y1]
  }
}

# FEED POINTS
# Each bump feeds its net at several points on every M9 strap of that net
# under its pad, since M9 alone is too thin to spread one point's current.
proc straps {net_name} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set found {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend found [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {double($value) / $unit}
      }]
    }
  }
  return $found
}

set sources [dict create VDD {} VSS {}]
set straps [dict create VDD [straps VDD] VSS [straps VSS]]
set table {}
foreach bump $bumps {
  lassign $bump net x y
  set x0 [expr {$x - $pad / 2}]
  set x1 [expr {$x + $pad / 2}]
  set y0 [expr {$y - $pad / 2}]
  set y1 [expr {$y + $pad / 2}]
  set count 0
  foreach strap [dict get $straps $net] {
    lassign $strap sx0 sy0 sx1 sy1
    set centre [expr {($sx0 + $sx1) / 2}]
    if {$centre < $x0 || $centre > $x1} continue
    set low [expr {max($y0, $sy0)}]
    set high [expr {min($y1, $sy1)}]
    if {$high <= $low} continue
    for {set index 0} {$index < $points_per_strap} {incr index} {
      set point_y [expr {$low + ($index + 0.5) * ($high - $low) / $points_per_strap}]
      dict lappend sources $net [format {["M9", %.3f, %.3f]} $centre $point_y]
      incr count
    }
  }
  if {!$count} {
    utl::error FLW 960 [format "Bump %s at %.1f %.1f has no M9 strap of its net" $net $x $y]
  }
  lappend table [format "%-4s %8.3f %8.3f %3d" $net $x $y $count]
}

# SOURCES
# The [power] sources of the sign-off configuration, and a list of the bumps.
set file [open $::env(BUMPS_OUT) w]
puts $file [format "# %d bumps at %.0f um pitch, %.0f um landing pads, fed on M9" [llength $bumps] $pitch $pad]
foreach net {VDD VSS} {
  puts $file "sources.$net = \["
  puts $file "  [join [dict get $sources $net] ",\n  "],"
  puts $file "\]"
}
close $file

set file [open $::env(BUMPS_TABLE) w]
puts $file "net        x        y points"
puts $file [join $table "\n"]
close $file
utl::info FLW 961 "[llength $bumps] bumps, [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points"
