source [file join [file dirname [info script]] geometry.tcl]

set geometry [top_geometry::from_block]
lassign [dict get $geometry die] - - width height
lassign [dict get $geometry spine] - spine_y0 - spine_y1
lassign [dict get $geometry notch] notch_x notch_y
lassign [dict get $geometry lane_size] lane_width

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {![llength $names]} {
    utl::error FLW 930 "No port matches $patterns"
  }
  return [lsort -dictionary -unique $names]
}

# The notch pins stand inside the die, where the pin placer does not align
# them, so each goes onto the nearest track of its layer. Off the tracks the
# router reached them only with patches that its checker flagged.
proc on_track {layer_name along} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set tracks [$grid getGridX]
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set index [expr {round(($along * $unit - $origin) / double($step))}]
  return [expr {double($origin + $index * $step) / $unit}]
}

# Spreads the ports evenly over a stretch of one edge: west is x = 0,
# south is y = 0, and notch is the notch's south edge inside the die.
proc spread {names edge from to layer} {
  lassign [dict get [top_geometry::from_block] notch] - notch_y
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west {
        place_pin -pin_name $name -layer $layer -location [list 0 $along] -force_to_die_boundary
      }
      south {
        if {$layer eq "M7"} {
          set along [top_geometry::clear_of_m7 [top_geometry::from_block] $along 0.3]
        }
        place_pin -pin_name $name -layer $layer -location [list $along 0] -force_to_die_boundary
      }
      notch {
        place_pin -pin_name $name -layer $layer -location [list [on_track $layer $along] [expr {$notch_y - 0.3}]] \
          -pin_size {0.024 0.6}
      }
    }
    incr index
  }
}

proc lane_scan {lane} {
  set names {}
  for {set chain 0} {$chain < 4} {incr chain} {
    set bit [expr {4 * $lane + $chain}]
    lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  return $names
}

# INPUT WORDS
# The distributor sits at the west end of the spine.
set middle [expr {($spine_y0 + $spine_y1) / 2}]
spread [port_names {sym_valid sym_first sym_ready sym_data*}] west [expr {$middle - 10}] [expr {$middle + 10}] M4

# OUTPUT SAMPLES
# On the notch's south edge, from its inner corner eastwards.
spread [port_names {out_valid out_first out_data*}] notch [expr {$notch_x + 1}] [expr {$notch_x + 33}] M5

# CLOCK, RESET AND TEST CONTROLS
# The south pins run up over the lower lanes on M7.
set centre [expr {$width / 2}]
spread [port_names {clk rst_n}] south [expr {$centre - 1}] [expr {$centre + 1}] M7
spread [port_names {scan_en test_mode}] south [expr {$centre - 4}] [expr {$centre - 2}] M7

# LANE SCAN CHAINS
# Each lane's chains sit in its column, the lower lane west of the middle
# and the upper lane east of it.
for {set column 0} {$column < 5} {incr column} {
  lassign [dict get $geometry lanes $column] x
  set middle [expr {$x + $lane_width / 2}]
  if {$column < 3} {
    spread [lane_scan $column] south [expr {$x + 3}] [expr {$middle - 6}] M7
    spread [lane_scan [expr {$column + 5}]] south [expr {$middle + 6}] [expr {$x + $lane_width - 3}] M7
  } else {
    spread [lane_scan $column] south [expr {$x + 3}] [expr {$x + 15}] M7
  }
}

# APB AND TOP SCAN CHAINS
# Below the hub, where the register block and the top's chains are placed.
lassign [dict get $geometry lanes 3] x
set top_chains {}
for {set bit 32} {$bit < 37} {incr bit} {
  lappend top_chains "scan_in\[$bit\]" "scan_out\[$bit\]"
}
spread [concat $top_chains [port_names apb_*]] south [expr {$x + 18}] [expr {$x + $lane_width - 3}] M7
