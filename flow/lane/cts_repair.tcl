source [file join [file dirname [info script]] timing_report.tcl]
set block [ord::get_db_block]

# SRAM CLOCK PINS
# Each SRAM clock pin goes back on the tree that its old net now drives, at
# the leaf net whose buffer lies nearest to the pin, so that the SRAMs are
# clocked with the registers around them. The tree is built of buffers alone,
# so every leaf has the root's polarity.
proc lane_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^BUF} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[$master isSequential] && ![$master isBlock]} {
        set drives_registers 1
      }
    }
    if {$drives_registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc lane_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

foreach entry $::lane_sram_clocks {
  lassign $entry name root_name
  set pin [[$block findInst $name] findITerm clk]
  set pin_box [$pin getBBox]
  set best NULL
  set best_distance 0
  foreach net [lane_leaf_nets [$block findNet $root_name]] {
    set driver [lane_driver $net]
    if {$driver eq "NULL"} continue
    set box [$driver getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - [$pin_box xMin]) +
                        abs(([$box yMin] + [$box yMax]) / 2 - ([$pin_box yMin] + [$pin_box yMax]) / 2)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 911 "No leaf net of $root_name for $name/clk."
  }
  $pin connect $best
  puts [format "SRAM clock: %s/clk on leaf net %s, driver %.1f um away" $name [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(LANE_TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lane_timing_report 4_cts_before_repair

# REPAIR
set cells_before [llength [$block getInsts]]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "Repair after the tree: [expr {[llength [$block getInsts]] - $cells_before}] cells added"
lane_timing_report 4_cts
