# OUTLINE
# The core was sized at RTL freeze so that the synthesized cells and the SRAMs
# filled LANE_UTILIZATION percent of it, at the width to height ratio that
# lets five lanes below and three above the spine fill a 1.6:1 die. The top's
# floorplan is built on that outline, so it stays fixed (LANE_CORE_SIZE), and
# the utilization of each new netlist is reported against it. The core must
# stay tall enough for the two SRAMs stacked on the east edge, with
# LANE_MACRO_HALO above and below the stack.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set stack_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set stack_height [expr {$stack_height + double([$master getHeight]) / $dbu}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set halo $::env(LANE_MACRO_HALO)
lassign $::env(LANE_CORE_SIZE) width height
if {abs($height / $row_height - round($height / $row_height)) > 1e-6 ||
    abs($width / $site_width - round($width / $site_width)) > 1e-6} {
  utl::error FLW 913 "The lane core $width x $height um is off the row and site grid."
}
if {$height < $stack_height + 2 * $halo} {
  utl::error FLW 914 "The lane core is $height um high, and the SRAM stack needs [expr {$stack_height + 2 * $halo}] um."
}
set core_area [expr {$width * $height}]

set margin $::env(LANE_CORE_MARGIN)
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $width}] [expr {$margin + $height}]]

puts "Lane outline"
puts [format "  synthesized cells   %9.1f um2" $cell_area]
puts [format "  SRAMs               %9.1f um2" $macro_area]
puts [format "  core                %.3f x %.3f um (SRAM stack %.1f um, halo %.2f um)" \
  $width $height $stack_height $halo]
puts [format "  die                 %.3f x %.3f um (margin %.2f um)" $die_width $die_height $margin]
puts [format "  utilization         %.1f%% (target %s%%)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $::env(LANE_UTILIZATION)]
