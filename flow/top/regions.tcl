source [file join [file dirname [info script]] geometry.tcl]

proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} [$master getName]]}]
}

proc named {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# The registers that drive the nets of the given pins, through buffers and
# inverters.
proc driving_registers {nets} {
  set found {}
  set queue $nets
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[sequential $inst]} {
        dict set found [$inst getName] $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend queue [$input getNet]
          }
        }
      }
    }
  }
  return [dict values $found]
}

# The lanes whose outputs reach the instance through logic alone.
proc feeding_lanes {inst} {
  set lanes {}
  set seen [dict create [$inst getName] 1]
  set queue [list $inst]
  while {[llength $queue]} {
    set current [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        set name [$source getName]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        if {[[$source getMaster] getName] eq $::env(LANE_DESIGN)} {
          lappend lanes $name
        } elseif {![sequential $source]} {
          lappend queue $source
        }
      }
    }
  }
  return [lsort -unique $lanes]
}

# The seed instances and the logic before them up to the previous
# registers, ports or lanes. A flat netlist names only registers after their
# unit, so the logic between them is found by its connections.
proc members {seeds taken} {
  set found {}
  set queue {}
  foreach inst $seeds {
    set name [$inst getName]
    if {[dict exists $taken $name]} continue
    dict set found $name $inst
    lappend queue $inst
  }
  while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        set name [$source getName]
        if {[dict exists $found $name] || [dict exists $taken $name] || [sequential $source]} continue
        dict set found $name $source
        lappend queue $source
      }
    }
  }
  return $found
}

# A fence for the seeds, with the logic before them unless with_logic is 0.
proc fence {name boxes seeds taken {with_logic 1}} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  if {$with_logic} {
    set found [members $seeds $taken]
  } else {
    set found {}
    foreach inst $seeds {
      if {![dict exists $taken [$inst getName]]} {
        dict set found [$inst getName] $inst
      }
    }
  }
  if {![dict size $found]} {
    utl::warn FLW 951 "Fence $name: no instance to hold"
    return $taken
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box { expr {round($value * $unit)} }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  dict for {instance inst} $found {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  }
  utl::info FLW 950 [format "Fence %s at %s: %d cells, %.0f um2" $name $boxes [dict size $found] $area]
  return [dict merge $taken $found]
}

set fences [top_geometry::fences [top_geometry::from_block]]
set taken {}

# SPINE
# The search and transmit pair sums over the columns of the lanes they add,
# found by the lanes that feed them, so that the long way to the hub starts
# at their registers. The distributor sits at the west end next to the
# input pins.
set sums [named {u_scmux?pair* u_txsum?pair*}]
foreach {pair lanes} {05 {u_lane0 u_lane5} 16 {u_lane1 u_lane6} 27 {u_lane2 u_lane7}} {
  if {[dict exists $fences pair$pair]} {
    set seeds [lmap inst $sums { expr {[feeding_lanes $inst] eq $lanes ? $inst : [continue]} }]
    set taken [fence pair$pair [dict get $fences pair$pair] $seeds $taken]
  }
}
# The write bus registers, found as the registers that drive the lanes'
# write pins, sit in a slot half way along the spine, so that neither the way
# from the distributor's input register nor the way on to the far lanes takes
# the whole spine. They are fenced alone, before the distributor, whose
# module holds them, and the logic before them stays with the distributor.
set write_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(LANE_DESIGN)} continue
  foreach iterm [$inst getITerms] {
    if {[regexp {^wr_} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend write_nets [$iterm getNet]
    }
  }
}
set taken [fence bus [dict get $fences bus] [driving_registers [lsort -unique $write_nets]] $taken 0]
set taken [fence distributor [dict get $fences distributor] [named {u_distributor*}] $taken]

# OUTPUT REGISTERS
# The registers that drive the output pins, with their rounding logic, under
# the pins east of the notch's inner corner. The pins' budget leaves no room
# for a long wire after them.
set output_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[regexp {^out_} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend output_nets [$bterm getNet]
  }
}
set taken [fence output [dict get $fences output] [driving_registers $output_nets] $taken]

# HUB
# Search multiplexer to chooser, the last transmit sums, clipper, guard
# comb, output and APB registers, beside the output pins.
set taken [fence hub [dict get $fences hub] \
  [named {u_scmux* u_peak* g_peak* u_choose* u_txsum* u_clip* u_guard* u_out* u_apb_regs*}] $taken]
