namespace eval top_geometry {
  variable edge 2.0           ;# lane to die edge
  variable channel 5.0        ;# between neighbouring lanes
  variable spine 25.0         ;# least spine between the two rows, TOP_SPINE if set
  variable aspect 1.6         ;# die width over height
  variable notch_gap 2.4      ;# upper row to the notch's west edge
  variable notch_depth 0.35   ;# share of the die height
  variable row_halo 0.54      ;# lane edge to the nearest row
  variable bus_width 4.0      ;# write bus register slot in the middle of the spine
  variable output_width 36.0  ;# output register fence east of the notch's inner corner
  variable m7_width 0.544     ;# M7 supply strap
  variable m7_gap 0.2         ;# between the two straps of an M7 pair
  variable m5_pitch 5.4       ;# M5 supply pairs in the spine and hub
  variable m5_offset 0.3      ;# centre of a pair's first strap (VSS)
  variable m5_width 0.12
  variable m5_gap 0.072
  variable m5_clearance 0.3   ;# a row end to the nearest M5 strap
  variable site 0.054
}

proc top_geometry::um {value} {
  return [format %.3f $value]
}

# Rectangles {x0 y0 x1 y1} and lane origins, in microns.
proc top_geometry::derive {lane_width lane_height} {
  variable edge
  variable channel
  variable spine
  if {[info exists ::env(TOP_SPINE)]} {
    set spine $::env(TOP_SPINE)
  }
  variable notch_gap
  variable notch_depth
  variable aspect

  # The outline is 1.6:1, so the spine takes the height that the two lane
  # rows leave. It must not come out below the least spine that routing needs.
  set width [expr {2 * $edge + 5 * $lane_width + 4 * $channel}]
  set height [expr {round(1000 * $width / $aspect) / 1000.0}]
  set spine_height [expr {$height - 2 * $edge - 2 * $lane_height}]
  if {$spine_height < $spine} {
    error [format "top_geometry: a %.3f um spine is below the %.1f um that routing needs; widen the lane" \
      $spine_height $spine]
  }
  set upper_east [expr {$edge + 3 * $lane_width + 2 * $channel}]
  set notch_x [expr {$upper_east + $notch_gap}]
  set notch_y [expr {$height - round(10 * $notch_depth * $height) / 10.0}]
  set spine_y0 [expr {$edge + $lane_height}]
  set spine_y1 [expr {$spine_y0 + $spine_height}]

  set lanes {}
  for {set index 0} {$index < 8} {incr index} {
    if {$index < 5} {
      set column $index
      set y $edge
      set orient R0
    } else {
      set column [expr {$index - 5}]
      set y $spine_y1
      set orient MX
    }
    set x [expr {$edge + $column * ($lane_width + $channel)}]
    dict set lanes $index [list [um $x] [um $y] $orient]
  }

  return [dict create \
    die [lmap value [list 0 0 $width $height] { um $value }] \
    notch [lmap value [list $notch_x $notch_y $width $height] { um $value }] \
    spine [lmap value [list 0 $spine_y0 $notch_x $spine_y1] { um $value }] \
    hub [lmap value [list $notch_x $spine_y0 $width $notch_y] { um $value }] \
    upper_east [um $upper_east] \
    lane_size [list [um $lane_width] [um $lane_height]] \
    lanes $lanes]
}

# The product's lane master of the loaded database.
proc top_geometry::lane_master {} {
  set master [[ord::get_db] findMaster $::env(LANE_DESIGN)]
  if {$master eq "NULL"} {
    error "top_geometry: no $::env(LANE_DESIGN) master is loaded"
  }
  return $master
}

# The same from the lane master of the loaded database.
proc top_geometry::from_block {} {
  set master [lane_master]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [derive [expr {double([$master getWidth]) / $unit}] [expr {double([$master getHeight]) / $unit}]]
}

# The M7 supply pairs over the lanes: {pitch west_centre width gap}. The drop
# analysis hangs each lane supply pin's current on the middle of that M6
# shape, so the pitch is an eighth of the lane pitch, and a VSS and a VDD
# strap stand astride the pin middle of every lane column, VSS to the west.
proc top_geometry::m7_pairs {geometry} {
  variable m7_width
  variable m7_gap
  set master [lane_master]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set pin_middle ""
  foreach port [[$master findMTerm VDD] getMPins] {
    foreach box [$port getGeometry] {
      set pin_middle [expr {double([$box xMin] + [$box xMax]) / 2 / $unit}]
    }
  }
  if {$pin_middle eq ""} {
    error "top_geometry: the lane master has no VDD pin shape"
  }
  set first [lindex [dict get $geometry lanes 0] 0]
  set last [lindex [dict get $geometry lanes 4] 0]
  set pitch [expr {round(($last - $first) / 4 / 8 * 1000) / 1000.0}]
  set centre [expr {$first + $pin_middle - ($m7_gap + $m7_width) / 2}]
  set centre [expr {$centre - floor($centre / $pitch) * $pitch}]
  return [list $pitch [um $centre] $m7_width $m7_gap]
}

# Moves a position along the south edge off the M7 supply straps, to the
# nearest point that keeps the given clearance from their edges.
proc top_geometry::clear_of_m7 {geometry along clearance} {
  lassign [m7_pairs $geometry] pitch centre width gap
  set low [expr {$centre - $width / 2 - $clearance}]
  set high [expr {$centre + $width * 1.5 + $gap + $clearance}]
  set phase [expr {$along - floor(($along - $low) / $pitch) * $pitch}]
  if {$phase >= $high} {
    return $along
  }
  if {$phase - $low < $high - $phase} {
    return [expr {$along - ($phase - $low)}]
  }
  return [expr {$along + ($high - $phase)}]
}

# Moves the west edge of a box of the given width west, a site at a time,
# until neither edge comes within m5_clearance of an M5 supply strap. The
# box's edges end the spine's rows, and an M2 rail that ends beside the vias
# from an M5 strap breaks the end-of-line rule on M2 (run Q1).
proc top_geometry::clear_of_m5 {west width} {
  variable m5_pitch
  variable m5_offset
  variable m5_width
  variable m5_gap
  variable m5_clearance
  variable site
  set low [expr {$m5_offset - $m5_width / 2 - $m5_clearance}]
  set high [expr {$m5_offset + $m5_width * 1.5 + $m5_gap + $m5_clearance}]
  for {set step 0} {$step < 100} {incr step} {
    set clear 1
    foreach edge [list $west [expr {$west + $width}]] {
      set phase [expr {$edge - floor(($edge - $low) / $m5_pitch) * $m5_pitch}]
      if {$phase < $high} {
        set clear 0
      }
    }
    if {$clear} {
      return $west
    }
    set west [expr {$west - $site}]
  }
  error "top_geometry: no place clear of the M5 straps for a box of $width um"
}

# Fence boxes {x0 y0 x1 y1} that steer the top's units in global placement:
# the hub, the distributor at the west end of the spine, the write bus
# registers in a slot at the middle of the spine, the output registers under
# the output pins, and the transmit pair sums in the middle of the columns of
# the lanes they add. The hub takes the rows under the notch and the spine
# east of TOP_HUB_WEST if set, less the slot and the output fence. A pair
# whose column lies in the hub joins the hub.
proc top_geometry::fences {geometry} {
  variable edge
  variable row_halo
  variable bus_width
  variable output_width
  lassign [dict get $geometry spine] - spine_y0 - spine_y1
  lassign [dict get $geometry hub] notch_x - width notch_y
  lassign [dict get $geometry lane_size] lane_width
  set low [expr {$spine_y0 + $row_halo}]
  set high [expr {$spine_y1 - $row_halo}]
  set upper_west [expr {[dict get $geometry upper_east] + $row_halo}]
  set hub_west $upper_west
  if {[info exists ::env(TOP_HUB_WEST)]} {
    set hub_west [expr {min($::env(TOP_HUB_WEST), $upper_west)}]
  }
  set east [expr {$width - $edge}]
  set bus_west [clear_of_m5 [expr {($width - $bus_width) / 2}] $bus_width]
  set bus_east [expr {$bus_west + $bus_width}]
  set output_east [expr {$notch_x + $output_width}]

  set hub {}
  if {$bus_west > $hub_west && $bus_east < $east} {
    lappend hub [list $hub_west $low $bus_west $high] [list $bus_east $low $east $high]
  } else {
    lappend hub [list $hub_west $low $east $high]
  }
  lappend hub [list $output_east $high $east $notch_y]
  set fences [dict create \
    hub $hub \
    bus [list [list $bus_west $low $bus_east $high]] \
    output [list [list $upper_west $high $output_east $notch_y]] \
    distributor [list [list $edge $low [expr {$edge + 20}] $high]]]
  foreach {column pair} {0 05 1 16 2 27} {
    set middle [expr {[lindex [dict get $geometry lanes $column] 0] + $lane_width / 2}]
    if {$middle + 12 <= $hub_west} {
      dict set fences pair$pair [list [list [expr {$middle - 12}] $low [expr {$middle + 12}] $high]]
    }
  }
  return [dict map {name boxes} $fences { lmap box $boxes { lmap value $box { um $value } } }]
}

# Bands {y0 y1 x0 x1} that may hold the top's own rows: the spine with the
# lower hub, and the upper hub beside the last upper lane. Both are cut at
# the fence edges, because the placer gives a row that crosses a fence's edge
# to the fence alone.
proc top_geometry::row_bands {geometry} {
  variable edge
  variable row_halo
  lassign [dict get $geometry spine] - spine_y0 - spine_y1
  lassign [dict get $geometry hub] - - width notch_y
  set low [expr {$spine_y0 + $row_halo}]
  set high [expr {$spine_y1 - $row_halo}]
  set east [expr {$width - $edge}]
  set upper_west [expr {[dict get $geometry upper_east] + $row_halo}]
  set fences [fences $geometry]

  set bands {}
  foreach {y0 y1 west} [list $low $high $edge $high $notch_y $upper_west] {
    set cuts [list $west $east]
    dict for {name boxes} $fences {
      foreach box $boxes {
        lassign $box box_x0 box_y0 box_x1 box_y1
        if {$box_y0 < $y1 && $box_y1 > $y0} {
          lappend cuts {*}[lmap x [list $box_x0 $box_x1] { expr {$x > $west && $x < $east ? $x : [continue]} }]
        }
      }
    }
    set cuts [lsort -real -unique $cuts]
    foreach band_west [lrange $cuts 0 end-1] band_east [lrange $cuts 1 end] {
      lappend bands [list $y0 $y1 $band_west $band_east]
    }
  }
  return $bands
}

# Keeps of each row the sites inside the bands that hold it whole in height,
# one row piece for each band.
proc top_geometry::keep_rows {bands} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set kept 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [expr {double([$box yMin]) / $unit}]
    set y1 [expr {double([$box yMax]) / $unit}]
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set pitch [$row getSpacing]
    set first [$box xMin]
    set count [$row getSiteCount]
    odb::dbRow_destroy $row

    set piece 0
    foreach band $bands {
      lassign $band band_y0 band_y1 band_x0 band_x1
      if {$y0 < $band_y0 - 1e-6 || $y1 > $band_y1 + 1e-6} continue
      set skip [expr {max(0, int(ceil(($band_x0 * $unit - $first) / $pitch - 1e-9)))}]
      set last [expr {min($count, int(floor(($band_x1 * $unit - $first) / $pitch + 1e-9)))}]
      if {$last - $skip < 1} continue
      odb::dbRow_create $block ${name}_$piece $site [expr {$first + $skip * $pitch}] [$box yMin] \
        $orient HORIZONTAL [expr {$last - $skip}] $pitch
      incr piece
      incr kept
    }
  }
  return $kept
}

proc top_geometry::lef_size {path lane} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp "MACRO\\s+$lane\\M.*?SIZE\\s+(\[0-9.\]+)\\s+BY\\s+(\[0-9.\]+)" $text -> width height]} {
    error "top_geometry: no SIZE of $lane in $path"
  }
  return [list $width $height]
}

# Run by tclsh with a key, the lane's LEF and its name, for the flow's
# configuration.
if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
  lassign $argv what lef lane
  set geometry [top_geometry::derive {*}[top_geometry::lef_size $lef $lane]]
  if {[dict exists $geometry $what]} {
    puts [dict get $geometry $what]
  } else {
    dict for {key value} $geometry { puts [format "%-10s %s" $key $value] }
  }
}
