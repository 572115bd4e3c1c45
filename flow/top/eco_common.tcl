# DATABASE
# The routed top that the stage changes. No cell is added, removed, moved or
# resized: the change uses spare gates, reconnected from their tie nets, and
# new wires. The stage names its new nets after ::eco_prefix.
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]
set reports $::env(ECO_REPORTS)
file mkdir $reports

# TIMING
source [file join [file dirname [info script]] top_corners.tcl]
set platform $::env(PLATFORM_DIR)
read_top_corners $platform $::env(ECO_BLOCK_VIEWS) $::env(ECO_SDC)
read_spef -corner slow $::env(ECO_BASE_SPEF)
read_spef -corner fast $::env(ECO_BASE_SPEF)

proc fail {message} {
  puts "ECO FAILED: $message"
  error $message
}

# QUERIES
# register NAME: the one register cell of the RTL register NAME, whose cell
# name may escape the brackets and carries a suffix from synthesis.
proc register {name} {
  global block
  set pattern ^
  foreach char [split $name ""] {
    if {$char eq "."} {
      append pattern {\.}
    } elseif {$char eq "\["} {
      append pattern {\\?\[}
    } elseif {$char eq "\]"} {
      append pattern {\\?\]}
    } else {
      append pattern $char
    }
  }
  append pattern {(\$|$)}
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "register $name matches [llength $found] cells"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin is missing or open"
  }
  return [$iterm getNet]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The net that a port's input buffers, inverters and hold delay cells end
# on, and whether it is inverted: the port paths keep their hold delay, and
# the new logic joins where the port's logic starts. Logic on the port's own
# net would leave the port without its buffer.
proc port_logic_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  set inverted 0
  while {1} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] -> kind]} break
    set net [pin_net $inst Y]
    set inverted [expr {$inverted ^ ($kind eq "INV")}]
  }
  if {$net eq [$bterm getNet]} {
    fail "port $name meets logic with no buffer between"
  }
  return [list $net $inverted]
}

# Logic value of a net for given register contents (and port values, under
# port:NAME), through tie cells, buffers, inverters, plain AND, NAND, OR and
# NOR gates and AND-OR and OR-AND gates. Anything else fails, so a
# cone that is not of these kinds is never taken on trust.
proc net_value {net values} {
  set driver [driver_iterm $net]
  if {$driver eq "NULL" && [dict exists $values "port:[$net getName]"]} {
    return [dict get $values "port:[$net getName]"]
  }
  if {$driver eq "NULL"} {
    fail "net [$net getName] has no driver"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isSequential]} {
    set stored [dict get $values [$inst getName]]
    return [expr {[[$driver getMTerm] getName] eq "QN" ? !$stored : $stored}]
  }
  if {[regexp {^TIE(LO|HI)} $master -> level]} {
    return [expr {$level eq "HI"}]
  }
  if {[regexp {^(AOI|AO|OAI|OA)[0-9]+x} $master -> kind]} {
    set groups {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        dict lappend groups [string index [[$iterm getMTerm] getName] 0] [net_value [$iterm getNet] $values]
      }
    }
    set terms [lmap {letter inputs} $groups {
      expr {[string match AO* $kind] ? [lsearch $inputs 0] < 0 : [lsearch $inputs 1] >= 0}
    }]
    set value [expr {[string match AO* $kind] ? [lsearch $terms 1] >= 0 : [lsearch $terms 0] < 0}]
    return [expr {[string index $kind end] eq "I" ? !$value : $value}]
  }
  if {![regexp {^(INV|BUF|HB[0-9]|AND|NAND|OR|NOR)[0-9]*x} $master -> kind]} {
    fail "cell $master of [$inst getName] is not a plain gate"
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [net_value [$iterm getNet] $values]
    }
  }
  switch -regexp -- $kind {
    {^INV$} { return [expr {![lindex $inputs 0]}] }
    {^(BUF|HB[0-9])$} { return [lindex $inputs 0] }
    {^AND$} { return [expr {[lsearch $inputs 0] < 0}] }
    {^NAND$} { return [expr {[lsearch $inputs 0] >= 0}] }
    {^OR$} { return [expr {[lsearch $inputs 1] >= 0}] }
    {^NOR$} { return [expr {[lsearch $inputs 1] < 0}] }
  }
}

# Registers that a net depends on, back through any combinational cell.
proc net_support {net} {
  set support {}
  set seen {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      dict set support "port:[$net getName]" 1
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      dict set support [$inst getName] 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return [lsort [dict keys $support]]
}

# Every assignment of the given registers.
proc assignments {registers} {
  return [signal_assignments [lmap inst $registers { $inst getName }]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Every assignment of the given signals: register cells, or port:NAME.
proc signal_assignments {signals} {
  set result {}
  set count [llength $signals]
  for {set code 0} {$code < (1 << $count)} {incr code} {
    set values {}
    for {set bit 0} {$bit < $count} {incr bit} {
      dict set values [lindex $signals $bit] [expr {($code >> $bit) & 1}]
    }
    lappend result $values
  }
  return $result
}

# ENDPOINT REPORTS
proc report_endpoints {file label pins} {
  set channel [open $file a]
  puts $channel "# $label"
  close $channel
  report_checks -to $pins -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
    -format end -unique_paths_to_endpoint >> $file
  report_checks -to $pins -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 \
    -format end -unique_paths_to_endpoint >> $file
}

# SPARES
# Free spares by kind: every input still on its group's tie net and the
# output open.
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind]} continue
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match spare_*_low [[$iterm getNet] getName]])} {
      set free 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set free 0
    }
  }
  if {$free} {
    dict lappend spares $kind $inst
  }
}
set spare_total 0
foreach kind [dict keys $spares] {
  incr spare_total [llength [dict get $spares $kind]]
}
puts "ECO: $spare_total free spares before the change"

# A gate is asked for as a function. Each function can be made by these spare
# kinds, with the pins that take its inputs: a NOR2 is also an AOI21 or an
# AOI22 with the pins of each product joined, a NAND2 an OAI21 or an OAI22
# with the pins of each sum joined, and an AND2 an AO22 whose second product
# stays on its tie net.
set recipes {
  buf   {buf   {A {0}}}
  inv   {inv   {A {0}}}
  nand2 {nand2 {A {0} B {1}}  oai21 {A1 {0} A2 {0} B {1}}  oai22 {A1 {0} A2 {0} B1 {1} B2 {1}}}
  nor2  {nor2  {A {0} B {1}}  aoi21 {A1 {0} A2 {0} B {1}}  aoi22 {A1 {0} A2 {0} B1 {1} B2 {1}}}
  oai21 {oai21 {A1 {0} A2 {1} B {2}}}
  and2  {ao22  {A1 {0} A2 {1}}}
  ao22  {ao22  {A1 {0} A2 {1} B1 {2} B2 {3}}}
}

set used {}
set touched {}
set new_loads {}
set idle_gates {}
set gate_lines {}
set reach [expr {round($::env(ECO_SPARE_REACH) * $unit)}]

# make FUNCTION NAME INPUTS LOADS ?ANCHORS?: takes the free spare that can
# make FUNCTION nearest to the middle of the cells that drive its INPUTS and
# of the LOADS cells that it will drive (or of the ANCHORS cells, where
# given), joins it to the INPUTS nets and to a new net PREFIX_NAME, and
# returns that net. A substitute kind counts as
# ECO_SUBSTITUTE_COST um further away, because it is slower than the named
# kind.
proc make {function name inputs loads {anchors {}}} {
  global block spares recipes used touched gate_lines reach unit new_loads eco_prefix
  if {![llength $anchors]} {
    set anchors $loads
    foreach net $inputs {
      set driver [driver_iterm $net]
      if {$driver ne "NULL"} {
        lappend anchors [$driver getInst]
      }
    }
  }
  set sum_x 0
  set sum_y 0
  foreach inst $anchors {
    lassign [center $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $anchors]}]
  set y [expr {$sum_y / [llength $anchors]}]
  set penalty 0
  set best ""
  foreach {kind pins} [dict get $recipes $function] {
    if {[dict exists $spares $kind]} {
      foreach inst [dict get $spares $kind] {
        lassign [center $inst] sx sy
        set distance [expr {hypot($sx - $x, $sy - $y)}]
        if {$best eq "" || $distance + $penalty < [lindex $best 0] + [lindex $best 4]} {
          set best [list $distance $inst $kind $pins $penalty]
        }
      }
    }
    set penalty [expr {round($::env(ECO_SUBSTITUTE_COST) * $unit)}]
  }
  if {$best eq ""} {
    fail "no free spare for $function ($name)"
  }
  lassign $best distance inst kind pins
  if {$distance > $reach} {
    fail "nearest spare for $function ($name) is [format %.1f [expr {$distance / $unit}]] um away, beyond [format %.1f [expr {$reach / $unit}]] um"
  }
  dict set spares $kind [lsearch -all -inline -not -exact [dict get $spares $kind] $inst]
  $inst setDoNotTouch 0
  foreach {pin index} $pins {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    set net [lindex $inputs $index]
    $iterm connect $net
    dict set touched [$net getName] $net
    dict lappend new_loads [$net getName] $iterm
  }
  set output [odb::dbNet_create $block ${eco_prefix}_$name]
  [$inst findITerm Y] connect $output
  dict set touched [$output getName] $output
  lappend used $inst
  lappend gate_lines [format "%-12s %-6s %-26s %-22s %6.1f um from (%.1f, %.1f)" $name $function [$inst getName] \
    [[$inst getMaster] getName] [expr {$distance / $unit}] [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
  return $output
}

proc move_load {iterm net} {
  global touched new_loads
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  dict set touched [$old getName] $old
  dict set touched [$net getName] $net
  dict lappend new_loads [$net getName] $iterm
}

# port_signal PORT LABEL: the net where PORT's input buffers end, taken
# through a spare inverter where that path ends on an inverter.
proc port_signal {name label} {
  lassign [port_logic_net $name] net inverted
  if {$inverted} {
    return [make inv $label [list $net] {}]
  }
  return $net
}

# LONG NETS
# Spare gates are weak, and some of the port paths end on hold delay cells.
# Where a new branch runs further than ECO_LONG_NET from its driver, a spare
# buffer halfway along it takes the far loads, to keep slews within the
# limit. With NEAR_OLD set, a new load within ECO_LONG_NET of one of the
# net's old loads is not far, since the net's wire already reaches there.
proc buffer_long_nets {{near_old 0}} {
  global block spares touched new_loads used gate_lines reach unit eco_prefix
  set long [expr {round($::env(ECO_LONG_NET) * $unit)}]
  foreach name [lsort [dict keys $new_loads]] {
    set net [dict get $touched $name]
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} continue
    lassign [center [$driver getInst]] dx dy
    set old_loads {}
    if {$near_old} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact [dict get $new_loads $name] $iterm] < 0} {
          lappend old_loads [center [$iterm getInst]]
        }
      }
    }
    set far {}
    set sum_x 0
    set sum_y 0
    foreach iterm [dict get $new_loads $name] {
      if {[$iterm getNet] ne $net} continue
      lassign [center [$iterm getInst]] lx ly
      set reached 0
      foreach point $old_loads {
        lassign $point ox oy
        if {abs($lx - $ox) + abs($ly - $oy) <= $long} {
          set reached 1
        }
      }
      if {!$reached && abs($lx - $dx) + abs($ly - $dy) > $long} {
        lappend far $iterm
        incr sum_x $lx
        incr sum_y $ly
      }
    }
    if {![llength $far]} continue
    set mid_x [expr {($dx + $sum_x / [llength $far]) / 2}]
    set mid_y [expr {($dy + $sum_y / [llength $far]) / 2}]
    set best ""
    foreach inst [dict get $spares buf] {
      lassign [center $inst] sx sy
      set distance [expr {hypot($sx - $mid_x, $sy - $mid_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $inst]
      }
    }
    if {$best eq "" || [lindex $best 0] > $reach} {
      fail "no free spare buffer within reach of the middle of $name"
    }
    lassign $best distance inst
    dict set spares buf [lsearch -all -inline -not -exact [dict get $spares buf] $inst]
    $inst setDoNotTouch 0
    set tie [[$inst findITerm A] getNet]
    $tie setDoNotTouch 0
    [$inst findITerm A] disconnect
    $tie setDoNotTouch 1
    [$inst findITerm A] connect $net
    set far_net [odb::dbNet_create $block "${eco_prefix}_far_[regsub -all {[^A-Za-z0-9_]} $name _]"]
    [$inst findITerm Y] connect $far_net
    dict set touched [$far_net getName] $far_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $far_net
    }
    lappend used $inst
    lappend gate_lines [format "%-12s %-6s %-26s %-22s %6.1f um from (%.1f, %.1f)" "far $name" buf [$inst getName] \
      [[$inst getMaster] getName] [expr {$distance / $unit}] [expr {double($mid_x) / $unit}] [expr {double($mid_y) / $unit}]]
  }
}

# RECORD
# The gates with their spares and distances, the spares left, and every
# original gate whose output lost all its loads.
proc write_record {} {
  global block reports gate_lines spares used touched
  set file [open $reports/eco_gates.txt w]
  puts $file "# new gate, function, spare, master, distance from the middle of the logic it joins"
  foreach line $gate_lines {
    puts $file $line
  }
  set spare_left 0
  foreach kind [lsort [dict keys $spares]] {
    puts $file [format "left %-6s %d" $kind [llength [dict get $spares $kind]]]
    incr spare_left [llength [dict get $spares $kind]]
  }
  puts $file "spares used [llength $used], left $spare_left"
  close $file
  puts "ECO: [llength $used] spares used, $spare_left left"

  # Original gates that lost every load.
  set idle_gates {}
  foreach name [lsort [dict keys $touched]] {
    set net [dict get $touched $name]
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || [regexp {^spare_} [[$driver getInst] getName]]} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {![llength $loads] && ![llength [$net getBTerms]]} {
      lappend idle_gates "[[$driver getInst] getName] ([$net getName])"
    }
  }
  set file [open $reports/eco_gates.txt a]
  foreach line $idle_gates {
    puts $file "idle $line"
  }
  close $file
  puts "ECO: original gates left without loads: [expr {[llength $idle_gates] ? [join $idle_gates {; }] : {none}}]"
}

# ROUTING
# Only the nets whose pins changed lose their wires. The incremental global
# route gives them guides around the routed design, and the detailed router
# routes them.
proc route_touched {} {
  global reports touched
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  set_global_routing_layer_adjustment M2 0.10
  set_global_routing_layer_adjustment M4 0.10
  set_global_routing_layer_adjustment M6 0.10
  global_route -start_incremental
  foreach name [dict keys $touched] {
    set wire [[dict get $touched $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
  set file [open $reports/eco_nets.txt w]
  foreach name [lsort [dict keys $touched]] {
    puts $file $name
  }
  close $file
  puts "ECO: [dict size $touched] nets rewired and routed again"

  for {set round 0} {$round < 3 && [check_antennas -report_file $reports/eco_antennas_$round.log]} {incr round} {
    repair_antennas
    detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
  }
  if {[check_antennas -report_file $reports/eco_antennas.log]} {
    fail "antenna violations remain after three repairs"
  }
  global_connect
}

# TIMING AFTER
# The stage's own extraction, the touched endpoints under LABEL, and the
# worst paths of the whole top.
proc extract_after {label pins} {
  global platform reports
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $reports/eco.spef
  read_spef -corner slow $reports/eco.spef
  read_spef -corner fast $reports/eco.spef
  report_endpoints $reports/eco_endpoints.rpt $label $pins
  report_checks -path_delay max -corner slow > $reports/eco_worst.rpt
  report_checks -path_delay min -corner fast >> $reports/eco_worst.rpt
  write_db $::env(ECO_ROUTED_DB)
}
