# SUPPLY SHAPES INSIDE THE DIE
# The generator lets the vertical M9 straps start 9 nm below the die. The
# abstract and the GDS must stay inside the outline, so every supply wire is
# clipped to the die.
set block [ord::get_db_block]
set die [$block getDieArea]
set clipped 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set x0 [expr {max([$box xMin], [$die xMin])}]
      set y0 [expr {max([$box yMin], [$die yMin])}]
      set x1 [expr {min([$box xMax], [$die xMax])}]
      set y1 [expr {min([$box yMax], [$die yMax])}]
      if {$x0 == [$box xMin] && $y0 == [$box yMin] && $x1 == [$box xMax] && $y1 == [$box yMax]} continue
      set layer [$box getTechLayer]
      set shape [$box getWireShapeType]
      set direction [$box getDirection]
      odb::dbSBox_destroy $box
      if {$x1 > $x0 && $y1 > $y0} {
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape $direction
      }
      incr clipped
    }
  }
}
utl::info FLW 975 "$clipped supply shapes clipped to the die"

# SUPPLY SHAPES BESIDE THE LANES
# The generator cuts the M5 and M6 straps at each lane's outline, but a strap
# that crosses a lane row's edge can keep its end in a channel closer to the
# lane's obstruction than the layer's spacing (run Q1: 64 nm on M6 beside
# u_lane3). Such an end is moved back to the spacing.
set trimmed 0
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(LANE_DESIGN)} {
    lappend lanes [$inst getBBox]
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getName] ni {M5 M6}} continue
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set spacing [$layer getSpacing [expr {min($x1 - $x0, $y1 - $y0)}] [expr {max($x1 - $x0, $y1 - $y0)}]]
      foreach lane $lanes {
        if {[$layer getDirection] eq "HORIZONTAL" && $y0 < [$lane yMax] && $y1 > [$lane yMin]} {
          if {$x0 >= [$lane xMax] && $x0 - [$lane xMax] < $spacing} {
            set x0 [expr {[$lane xMax] + $spacing}]
          }
          if {$x1 <= [$lane xMin] && [$lane xMin] - $x1 < $spacing} {
            set x1 [expr {[$lane xMin] - $spacing}]
          }
        } elseif {[$layer getDirection] eq "VERTICAL" && $x0 < [$lane xMax] && $x1 > [$lane xMin]} {
          if {$y0 >= [$lane yMax] && $y0 - [$lane yMax] < $spacing} {
            set y0 [expr {[$lane yMax] + $spacing}]
          }
          if {$y1 <= [$lane yMin] && [$lane yMin] - $y1 < $spacing} {
            set y1 [expr {[$lane yMin] - $spacing}]
          }
        }
      }
      if {$x0 == [$box xMin] && $y0 == [$box yMin] && $x1 == [$box xMax] && $y1 == [$box yMax]} continue
      set shape [$box getWireShapeType]
      set direction [$box getDirection]
      odb::dbSBox_destroy $box
      if {$x1 > $x0 && $y1 > $y0} {
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape $direction
      }
      incr trimmed
    }
  }
}
utl::info FLW 977 "$trimmed supply shapes moved back to the spacing from a lane"

# SUPPLY PINS
# The grid's pins on M9 copy the straps, so they are clipped the same way.
set clipped_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set boxes {}
    set outside 0
    foreach box [$bpin getBoxes] {
      set x0 [expr {max([$box xMin], [$die xMin])}]
      set y0 [expr {max([$box yMin], [$die yMin])}]
      set x1 [expr {min([$box xMax], [$die xMax])}]
      set y1 [expr {min([$box yMax], [$die yMax])}]
      if {$x0 != [$box xMin] || $y0 != [$box yMin] || $x1 != [$box xMax] || $y1 != [$box yMax]} {
        incr outside
      }
      if {$x1 > $x0 && $y1 > $y0} {
        lappend boxes [list [$box getTechLayer] $x0 $y0 $x1 $y1]
      }
    }
    if {!$outside} continue
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin {*}$box
    }
    $bpin setPlacementStatus $status
    incr clipped_pins $outside
  }
}
utl::info FLW 976 "$clipped_pins supply pin shapes clipped to the die"

# SPARE CELLS
# The flow runs this hook inside a procedure, and the spare script's own
# procedures share its variables, so it runs at global level.
uplevel #0 [list source [file join [file dirname [info script]] .. spares.tcl]]
