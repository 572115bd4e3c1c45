source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set geometry [top_geometry::from_block]
lassign [dict get $geometry notch] notch_x notch_y width height
lassign [lmap value [dict get $geometry notch] { expr {round($value * $unit)} }] x0 y0 x1 y1

# ROUTING AND CUT LAYERS
# The output pins end on the notch's south edge. On their layer the
# blockage steps back by more than the end-of-line spacing, so that the
# router sees no marker between a pin's end and the notch.
set pin_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == $y0 && [$box xMin] >= $x0} {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set setback [expr {round(0.1 * $unit)}]
set blocked {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  set bottom [expr {[$layer getName] in $pin_layers ? $y0 + $setback : $y0}]
  odb::dbObstruction_create $block $layer $x0 $bottom $x1 $y1
  lappend blocked [$layer getName]
}
utl::info FLW 907 "Notch blockage set back by 0.1 um on the pin layers [lsort -unique $pin_layers]"
utl::info FLW 905 "Notch $notch_x $notch_y $width $height blocked on [llength $blocked] layers: $blocked"

# PLACEMENT
odb::dbBlockage_create $block $x0 $y0 $x1 $y1

# ROWS
set kept [top_geometry::keep_rows [list [list 0 $notch_y 0 $width] [list $notch_y $height 0 $notch_x]]]
utl::info FLW 906 "$kept rows kept outside the notch"
