# DATABASE AND CORNERS
# A placed or routed database of either level. CLASS_PARASITICS is placement
# or global_route (a leading dash is taken too) for wires estimated from the
# placement or from the global route, or the path of a SPEF file of a routed
# database, read at every corner (ASAP7 has one set of extraction rules).
read_db $::env(CLASS_DB)
source [file join [file dirname [info script]] .. flow top top_corners.tcl]
read_top_corners $::env(PLATFORM_DIR) $::env(CLASS_BLOCK_VIEWS) $::env(CLASS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set parasitics [string trimleft $::env(CLASS_PARASITICS) -]
if {$parasitics in {placement global_route}} {
  estimate_parasitics -$parasitics
} elseif {[file isfile $::env(CLASS_PARASITICS)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(CLASS_PARASITICS)
  }
} else {
  error "CLASS_PARASITICS: $::env(CLASS_PARASITICS) is neither placement, global_route nor a SPEF file"
}
# Before the tree is built the clocks are ideal.
if {$::env(CLASS_CLOCKS) eq "ideal"} {
  unset_propagated_clock [all_clocks]
}
set window $::env(CLASS_WINDOW)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# CLASSES
# A path belongs to the unit of its end, or to the macro or port that it
# starts from or ends at. Flat names are unit.register.
proc owner {name} {
  if {![string match */* $name] && [llength [get_ports -quiet $name]]} {
    return port
  }
  foreach part [split [lindex [split $name /] 0] .] {
    if {[string match u_* $part]} {
      return $part
    }
  }
  return "own registers"
}

proc bus {name} {
  regsub {\[[0-9]+\]$} $name {} name
  return $name
}

proc macro_kind {name} {
  set inst [[ord::get_db_block] findInst [file dirname $name]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    return [[$inst getMaster] getName]
  }
  return ""
}

proc path_class {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set end_macro [macro_kind $end]
  set start_macro [macro_kind $start]
  if {$end_macro ne ""} {
    return "into $end_macro"
  }
  if {[owner $end] eq "port"} {
    return "to output [bus $end]"
  }
  if {$start_macro ne ""} {
    return "$start_macro to [owner $end]"
  }
  if {[owner $start] eq "port"} {
    return "from input [bus $start]"
  }
  return [owner $end]
}

# PATH DETAIL
# Cells on the path, their delay against the wires' delay, the largest
# fan-out, the threshold mix and where the ends sit.
proc location {name} {
  set inst [[ord::get_db_block] findInst [file dirname $name]]
  if {$inst eq "NULL"} {
    return "port"
  }
  set box [$inst getBBox]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "(%.0f, %.0f)" [expr {double([$box xMin]) / $unit}] [expr {double([$box yMin]) / $unit}]]
}

proc path_detail {path} {
  set cells 0
  set cell_delay 0.0
  set wire_delay 0.0
  set fanout 0
  set vts [dict create R 0 L 0 SL 0]
  set last ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$last ne ""} {
      if {[get_property $pin direction] eq "output"} {
        set cell_delay [expr {$cell_delay + $arrival - $last}]
        incr cells
        set cell [get_cells -of_objects $pin]
        if {[regexp {_ASAP7_75t_([A-Z]+)$} [get_property $cell ref_name] -> vt]} {
          dict incr vts $vt
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} {
          set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          set fanout [expr {max($fanout, $loads)}]
        }
      } else {
        set wire_delay [expr {$wire_delay + $arrival - $last}]
      }
    }
    set last $arrival
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [format "%s -> %s: %d cells, cells %.0f ps, wires %.0f ps, fan-out up to %d, RVT/LVT/SLVT %d/%d/%d, from %s to %s" \
    $start $end $cells $cell_delay $wire_delay $fanout [dict get $vts R] [dict get $vts L] [dict get $vts SL] \
    [location $start] [location $end]]
}

# TABLE
# Every end within the window of failing, at SS for setup and FF for hold,
# counted by class with the worst path of each.
foreach {side corner} {max slow min fast} {
  set classes [dict create]
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max $window -sort_by_slack] {
    set class [path_class $path]
    set slack [get_property $path slack]
    if {![dict exists $classes $class]} {
      dict set classes $class [dict create ends 0 failing 0 tns 0.0 worst $slack path $path]
    }
    dict with classes $class {
      incr ends
      if {$slack < 0} {
        incr failing
        set tns [expr {$tns + $slack}]
      }
    }
  }
  puts "[expr {$side eq "max" ? "SETUP" : "HOLD"}] at $corner, ends within $window ps"
  puts [format "%-40s %7s %7s %9s %8s" class ends failing TNS worst]
  foreach class [dict keys $classes] {
    dict with classes $class {
      puts [format "%-40s %7d %7d %9.1f %8.1f" $class $ends $failing $tns $worst]
    }
  }
  foreach class [dict keys $classes] {
    puts "worst of $class: [path_detail [dict get $classes $class path]]"
  }
  puts ""
}
