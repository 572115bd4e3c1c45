source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set geometry [top_geometry::from_block]

set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(LANE_DESIGN)} continue
  set name [$inst getName]
  if {![regexp {u_lane([0-7])$} $name -> index]} {
    utl::error FLW 910 "Lane instance $name has no index 0 to 7"
  }
  lassign [dict get $geometry lanes $index] x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 8} {
  utl::error FLW 911 "Found $placed lanes, expected 8"
}

set unit [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(LANE_DESIGN)} continue
  set box [$inst getBBox]
  utl::info FLW 912 [format "%s %s at %.3f %.3f to %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $unit}] [expr {double([$box yMin]) / $unit}] \
    [expr {double([$box xMax]) / $unit}] [expr {double([$box yMax]) / $unit}]]
}
