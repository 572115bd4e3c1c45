# DATABASE
# The routed release 1.0 top. Nothing in it moves, and only the fill cells
# under the new gates are removed.
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(ECO_REPORTS)
file mkdir $reports

# TIMING
set platform $::env(PLATFORM_DIR)
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {INVBUF 220122 AO 211120 OA 211120 SIMPLE 211120 SEQ 220123} {
      read_liberty -corner $corner [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*] 0]
    }
  }
  read_liberty -corner $corner [string map [list CORNER $corner] $::env(ECO_BLOCK_VIEWS)]
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# ROUTING SETTINGS
# As in the flow: signal and clock layers, and the reserve on the spine.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
source [file join [file dirname [info script]] global_route_prepare.tcl]
global_route -start_incremental

# REGISTERS
# The 80 output data registers and the output valid register. The valid
# register's D input is already low exactly when the data registers must load
# all ones (in reset or without a guard sample), so its net drives the new
# gates through four buffers.
set data_registers {}
set valid_register ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_out\.out_data_n\\?\[([0-9]+)\\?\]} $name -> bit]} {
    lappend data_registers [list $bit $inst]
  } elseif {[string match {u_out.out_valid_n*} $name]} {
    set valid_register $inst
  }
}
if {[llength $data_registers] != 80 || $valid_register eq ""} {
  error "found [llength $data_registers] output data registers and '$valid_register' as the valid register"
}
set kill_net [[$valid_register findITerm D] getNet]
puts "ECO: the zeroing condition is net [$kill_net getName], the D input of [$valid_register getName]"

# FILL
# Fill and decap cells of each row, by x. A new cell takes the place of a run
# of abutting fill cells whose widths add up exactly to its own, so no other
# cell moves and no gap needs new fill.
array set fill_rows {}
foreach inst [$block getInsts] {
  if {![string match FILLER_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend fill_rows($y) [list $x [[$inst getMaster] getWidth] $inst]
}
foreach y [array names fill_rows] {
  set fill_rows($y) [lsort -integer -index 0 $fill_rows($y)]
}
set fill_removed {}

proc place_on_fill {inst target_x target_y} {
  global fill_rows fill_removed
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost 1e12
  foreach y [array names fill_rows] {
    set dy [expr {abs($y - $target_y)}]
    if {$dy > 20000} {
      continue
    }
    set row $fill_rows($y)
    set count [llength $row]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $row $first] x0 w0
      if {abs($x0 - $target_x) > 30000} {
        continue
      }
      set end [expr {$x0 + $w0}]
      set last $first
      while {$end - $x0 < $width && $last + 1 < $count} {
        lassign [lindex $row [expr {$last + 1}]] x1 w1
        if {$x1 != $end} {
          break
        }
        incr last
        set end [expr {$x1 + $w1}]
      }
      if {$end - $x0 != $width} {
        continue
      }
      set cost [expr {abs($x0 + $width / 2 - $target_x) + $dy}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $y $first $last]
      }
    }
  }
  if {$best eq {}} {
    error "no run of fill cells $width wide near ($target_x, $target_y) for [$inst getName]"
  }
  lassign $best y first last
  set run [lrange $fill_rows($y) $first $last]
  set orient [[lindex $run 0 2] getOrient]
  set x [lindex $run 0 0]
  foreach cell $run {
    set fill [lindex $cell 2]
    lappend fill_removed "[$fill getName] [[$fill getMaster] getName]"
    odb::dbInst_destroy $fill
  }
  set fill_rows($y) [lreplace $fill_rows($y) $first $last]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
}

# NEW GATES
# Each data register's D input becomes OR(old D, zeroing condition), since
# the registers hold the complement of out_data. The registers are taken in
# groups of 20 by x, each group with its own buffer at its middle.
set or_master [$db findMaster $::env(ECO_OR_CELL)]
set buffer_master [$db findMaster $::env(ECO_BUFFER_CELL)]
if {$or_master eq "NULL" || $buffer_master eq "NULL"} {
  error "cells $::env(ECO_OR_CELL) or $::env(ECO_BUFFER_CELL) not found"
}
set by_x {}
foreach entry $data_registers {
  lassign $entry bit inst
  lassign [$inst getLocation] x y
  lappend by_x [list $x $y $bit $inst]
}
set by_x [lsort -integer -index 0 [lsort -integer -index 1 $by_x]]
set added {}
set touched_nets [list $kill_net]
for {set group 0} {$group < 4} {incr group} {
  set members [lrange $by_x [expr {20 * $group}] [expr {20 * $group + 19}]]
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 0]
    incr sum_y [lindex $member 1]
  }
  set buffer [odb::dbInst_create $block $buffer_master eco1_zero_buffer$group]
  set branch [odb::dbNet_create $block eco1_zero_branch$group]
  connect_pin $buffer A $kill_net
  connect_pin $buffer Y $branch
  place_on_fill $buffer [expr {$sum_x / 20}] [expr {$sum_y / 20}]
  lappend added $buffer

  foreach member $members {
    lassign $member x y bit register
    set d_pin [$register findITerm D]
    set old_net [$d_pin getNet]
    set gate [odb::dbInst_create $block $or_master eco1_zero_gate$bit]
    set new_net [odb::dbNet_create $block eco1_zero_d$bit]
    $d_pin disconnect
    connect_pin $gate A $old_net
    connect_pin $gate B $branch
    connect_pin $gate Y $new_net
    $d_pin connect $new_net
    place_on_fill $gate $x $y
    lappend added $gate
    lappend touched_nets $old_net
  }
}

# SUPPLY
global_connect
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not connected to a supply"
    }
  }
}
check_placement -verbose

set file [open $reports/eco_cells.txt w]
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $file [format "added %s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$inst getOrient]]
}
foreach fill $fill_removed {
  puts $file "removed $fill"
}
close $file
puts "ECO: [llength $added] cells added, [llength $fill_removed] fill cells removed"
write_db $::env(ECO_PLACED_DB)

# ROUTING
# The nets whose pins changed lose their wires and are routed again, with the
# new nets, by the incremental global route and the detailed router.
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1

# Rerouted nets can break an antenna rule again, so the check and repair
# repeat up to three times.
for {set round 0} {$round < 3 && [check_antennas -report_file $reports/eco_antennas_$round.log]} {incr round} {
  repair_antennas
  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
}
if {[check_antennas -report_file $reports/eco_antennas.log]} {
  error "antenna violations remain after three repairs"
}
global_connect

# TIMING OF THE CHANGE
# Extracted at both corners: setup at SS and hold at FF into the changed
# registers, and the worst of the whole top.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/eco.spef
read_spef -corner slow $reports/eco.spef
read_spef -corner fast $reports/eco.spef
set d_pins {}
foreach pin [get_pins -of_objects [get_cells -regexp {u_out\.out_data_n.*}]] {
  if {[get_property $pin lib_pin_name] eq "D"} {
    lappend d_pins $pin
  }
}
report_checks -to $d_pins -path_delay max -corner slow -group_path_count 5 -format end > $reports/eco_timing.rpt
report_checks -to $d_pins -path_delay min -corner fast -group_path_count 5 -format end >> $reports/eco_timing.rpt
report_checks -path_delay max -corner slow >> $reports/eco_timing.rpt
report_checks -path_delay min -corner fast >> $reports/eco_timing.rpt
write_db $::env(ECO_ROUTED_DB)
