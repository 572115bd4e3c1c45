set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    utl::error FLW 980 "Spare cells are already in the design ([$inst getName])."
  }
}

# GROUP
# Flops are refused. A spare flop would need a clock and a place on a scan
# chain, and the scan check expects every flop on a chain.
lassign $::env(TIELO_CELL_AND_PORT) tie_name tie_port
set tie_master [$db findMaster $tie_name]
if {$tie_master eq "NULL"} {
  utl::error FLW 981 "No tie-low master $tie_name."
}
set group {}
set group_width [$tie_master getWidth]
foreach name $::env(SPARE_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 981 "No spare master $name."
  }
  if {[$master isSequential] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $name]} {
    utl::error FLW 982 "Spare master $name is sequential."
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      utl::error FLW 982 "Spare master $name is on the dont-use list ($pattern)."
    }
  }
  if {![regexp {^([A-Z0-9]+?)x[0-9]} $name -> family]} {
    utl::error FLW 981 "Spare master $name has no drive suffix."
  }
  lappend group [string tolower $family] $master
  incr group_width [$master getWidth]
}

# ROWS
# Rows are listed by their y, so that each fixed shape finds the rows it
# crosses without a search of all rows.
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set base [lindex [lsort -integer [lmap row $rows { [$row getBBox] yMin }]] 0]
set level {}
for {set index 0} {$index < [llength $rows]} {incr index} {
  set box [[lindex $rows $index] getBBox]
  if {[$box yMax] - [$box yMin] != $row_height || ([$box yMin] - $base) % $row_height} {
    utl::error FLW 983 "Row [[lindex $rows $index] getName] is off the $row_height grid."
  }
  dict lappend level [$box yMin] $index
  set busy($index) {}
}

proc spare_keep_out {x0 y0 x1 y1} {
  global level busy rows row_height base
  set first [expr {int(ceil(double($y0 - $base + 1 - $row_height) / $row_height))}]
  set last [expr {int(floor(double($y1 - 1 - $base) / $row_height))}]
  for {set step $first} {$step <= $last} {incr step} {
    set y [expr {$base + $step * $row_height}]
    if {![dict exists $level $y]} continue
    foreach index [dict get $level $y] {
      set box [[lindex $rows $index] getBBox]
      if {$x0 < [$box xMax] && $x1 > [$box xMin]} {
        lappend busy($index) [list $x0 $x1]
      }
    }
  }
}

# KEEP-OUTS
# Groups stay SPARE_MARGIN clear of row ends and placement blockages. A
# partial blockage counts in full, because it holds room for buffers that the
# flow adds later.
set margin [expr {round($::env(SPARE_MARGIN) * $unit)}]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  spare_keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  spare_keep_out [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]
}

# The start of the group nearest to x in the row, or {} if it has no room.
proc spare_room {index x} {
  global rows busy margin group_width
  set row [lindex $rows $index]
  set box [$row getBBox]
  set step [$row getSpacing]
  set origin [$box xMin]
  set edge [expr {$origin + $margin}]
  set wanted [expr {$x - $group_width / 2}]
  set best {}
  foreach interval [concat [lsort -integer -index 0 $busy($index)] [list [list [expr {[$box xMax] - $margin}] {}]]] {
    lassign $interval gap_end next
    set low [expr {$origin + int(ceil(double($edge - $origin) / $step)) * $step}]
    set high [expr {$origin + int(floor(double($gap_end - $group_width - $origin) / $step)) * $step}]
    if {$high >= $low} {
      set start [expr {$origin + round(double($wanted - $origin) / $step) * $step}]
      set start [expr {min(max($start, $low), $high)}]
      if {$best eq "" || abs($start - $wanted) < abs($best - $wanted)} {
        set best $start
      }
    }
    if {$next ne ""} {
      set edge [expr {max($edge, $next)}]
    }
  }
  return $best
}

# GRID
# A group goes to each grid point over a row, or to the nearest room within
# half a pitch of it.
set pitch [expr {round($::env(SPARE_PITCH) * $unit)}]
set half [expr {$pitch / 2}]
set core [$block getCoreArea]
set planned 0
set skipped {}
set largest_move 0.0
set groups {}
for {set y [expr {[$core yMin] + $half}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $half}]} {$x < [$core xMax]} {incr x $pitch} {
    set over_row 0
    set best {}
    foreach {row_y indices} $level {
      set dy [expr {$row_y + $row_height / 2 - $y}]
      if {abs($dy) > $half} continue
      foreach index $indices {
        set box [[lindex $rows $index] getBBox]
        if {$y >= $row_y && $y < $row_y + $row_height && $x >= [$box xMin] && $x < [$box xMax]} {
          set over_row 1
        }
        set start [spare_room $index $x]
        if {$start eq ""} continue
        set dx [expr {$start + $group_width / 2 - $x}]
        if {abs($dx) > $half} continue
        set distance [expr {hypot($dx, $dy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $index $start]
        }
      }
    }
    if {!$over_row} continue
    incr planned
    if {$best eq ""} {
      lappend skipped [format "(%.2f, %.2f)" [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
      continue
    }
    lassign $best distance index start
    set largest_move [expr {max($largest_move, $distance / $unit)}]
    lappend busy($index) [list $start [expr {$start + $group_width}]]
    lappend groups [list $index $start]
  }
}

# CELLS
# Each group sits in one row, the tie cell first. Every input is tied low
# and every output stays open.
set count 0
set kinds {}
foreach entry $groups {
  lassign $entry index x
  set row [lindex $rows $index]
  set y [[$row getBBox] yMin]
  set orient [$row getOrient]
  set net [odb::dbNet_create $block spare_${count}_low]
  set tie [odb::dbInst_create $block $tie_master spare_${count}_tie]
  [$tie findITerm $tie_port] connect $net
  set members [list $tie]
  set used {}
  foreach {kind master} $group {
    set number [expr {[dict exists $used $kind] ? [dict get $used $kind] : 0}]
    dict set used $kind [expr {$number + 1}]
    set inst [odb::dbInst_create $block $master spare_${count}_${kind}_$number]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
    lappend members $inst
    dict incr kinds [$master getName]
  }
  foreach inst $members {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    incr x [[$inst getMaster] getWidth]
  }
  $net setDoNotTouch 1
  incr count
}

# SUPPLIES
global_connect
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 984 "Spare supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected."
    }
  }
}

# SUMMARY
set cells_per_group [expr {[llength $group] / 2}]
utl::info FLW 985 [format "Spare cells: %d groups of %d cells and a tie on a %.2f um grid, %d cells" \
  $count $cells_per_group [expr {double($pitch) / $unit}] [expr {$count * $cells_per_group}]]
utl::info FLW 986 [format "Spare grid points over rows: %d, %d placed, %d skipped, largest move %.2f um" \
  $planned $count [llength $skipped] $largest_move]
dict for {name number} $kinds {
  utl::info FLW 987 [format "  %-24s %5d" $name $number]
}
foreach point $skipped {
  utl::info FLW 988 "  no room within half a pitch of $point"
}
if {!$planned} {
  utl::error FLW 989 "No spare grid point lies over a row."
}
if {$count < 0.9 * $planned} {
  utl::error FLW 989 "Only $count of $planned spare groups placed, fewer than 90%."
}
