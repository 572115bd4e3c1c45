source [file join [file dirname [info script]] timing_report.tcl]
set block [ord::get_db_block]

# SRAM CLOCK GATES
# The gate cannot drive the SRAM's 25 fF clock pin alone (about 170 ps and a
# 360 ps edge at SS), so a clock buffer at the pin drives it. Gate and buffer
# take about the delay of two tree levels, so the gate goes back on the tree
# that its old net now drives two levels above the leaf buffer nearest to it,
# and the SRAM is clocked with the registers around it. The tree is built of
# buffers alone, so every net in it has the root's polarity.
set sram_clock_buffer [lindex $::env(LANE_SRAM_CLOCK_BUFFER) 0]

proc lane_tree_nets {root} {
  set leaves {}
  set parents [dict create]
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
            dict set parents [[$output getNet] getName] $net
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
  return [list $leaves $parents]
}

proc lane_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc lane_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set index 0
foreach entry $::lane_sram_gates {
  lassign $entry name root_name
  set gate [$block findInst $name]
  lassign [lane_centre [$gate getBBox]] gate_x gate_y
  lassign [lane_tree_nets [$block findNet $root_name]] leaves parents
  set best NULL
  set best_distance 0
  foreach net $leaves {
    set driver [lane_driver $net]
    if {$driver eq "NULL"} continue
    lassign [lane_centre [$driver getBBox]] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 911 "No leaf net of $root_name for $name/CLK."
  }
  set target $best
  set levels 0
  while {$levels < 2 && [dict exists $parents [$target getName]]} {
    set target [dict get $parents [$target getName]]
    incr levels
  }
  [$gate findITerm CLK] connect $target
  puts [format "SRAM clock gate: %s/CLK on net %s, %d levels above leaf net %s whose driver is %.1f um away" \
    $name [$target getName] $levels [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]

  # Buffer at the SRAM pin
  set gated_net [[$gate findITerm GCLK] getNet]
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set sram_pin $iterm
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_buffer_$index]
  set buffered_net [odb::dbNet_create $block sram_clock_$index]
  $buffered_net setSigType CLOCK
  $sram_pin disconnect
  $sram_pin connect $buffered_net
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $buffered_net
  lassign [lane_centre [$sram_pin getBBox]] pin_x pin_y
  $buffer setLocation [expr {$pin_x - [[$buffer getMaster] getWidth] - [$block getDbUnitsPerMicron]}] $pin_y
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells [$buffer getName]]
  puts "SRAM clock buffer: [$buffer getName] drives [[$sram_pin getInst] getName]/clk"
  incr index
}
global_connect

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
