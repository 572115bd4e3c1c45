# DATABASE
# Release 1.2's routed top. No cell is added, removed, moved or resized: the
# change uses spare gates, reconnected from their tie nets, and new wires.
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]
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
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib
  read_liberty -corner $corner [string map [list CORNER $corner] $::env(ECO_BLOCK_VIEWS)]
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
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

# Logic value of a net for given register contents, through buffers,
# inverters and plain AND, NAND, OR and NOR gates. Anything else fails, so a
# cone that is not of these kinds is never taken on trust.
proc net_value {net values} {
  set driver [driver_iterm $net]
  if {$driver eq "NULL"} {
    fail "net [$net getName] has no driver"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isSequential]} {
    set stored [dict get $values [$inst getName]]
    return [expr {[[$driver getMTerm] getName] eq "QN" ? !$stored : $stored}]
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
  set result {}
  set count [llength $registers]
  for {set code 0} {$code < (1 << $count)} {incr code} {
    set values {}
    for {set bit 0} {$bit < $count} {incr bit} {
      dict set values [[lindex $registers $bit] getName] [expr {($code >> $bit) & 1}]
    }
    lappend result $values
  }
  return $result
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# BASE LOGIC
# Registers and ports by name. Register cells keep the RTL's names.
set word_first [register u_distributor.word_first]
set word_valid [register u_distributor.word_valid]
set first_early [register u_distributor.first_early]
set word_count {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend word_count [register "u_distributor.word_count\[$bit\]"]
}
set pslverr [register u_apb_regs.pslverr]
set prdata0 [register {u_apb_regs.prdata[0]}]
set prdata1 [register {u_apb_regs.prdata[1]}]
set pready [register u_apb_regs.pready]
foreach inst [list $word_first $word_valid $pready] {
  if {[[$inst findITerm QN] getNet] eq "NULL"} {
    fail "[$inst getName] has no QN output"
  }
}
set first_n [pin_net $word_first QN]
set valid_n [pin_net $word_valid QN]
set pready_n [pin_net $pready QN]
puts "ECO: word_first [$word_first getName] drives [$first_n getName]"

# Count zero: a net of the distributor that is high exactly when every bit of
# word_count is zero, found among the gates that read only word_count.
set count_names [lsort [lmap inst $word_count { $inst getName }]]
set candidates {}
set pending [lmap inst $word_count { pin_net $inst QN }]
set visited {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] || [dict exists $visited [$inst getName]]} continue
    dict set visited [$inst getName] 1
    set output [lindex [lmap other [$inst getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }] 0]
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    set out_net [$output getNet]
    set support [net_support $out_net]
    if {[llength [lsearch -all -inline -not $support u_distributor.word_count*]]} continue
    lappend pending $out_net
    if {$support eq $count_names} {
      lappend candidates $out_net
    }
  }
}
set count_zero ""
foreach net $candidates {
  if {[catch {
    set ok 1
    foreach values [assignments $word_count] {
      set zero [expr {[lsearch [dict values $values] 1] < 0}]
      if {[net_value $net $values] != $zero} {
        set ok 0
        break
      }
    }
  }]} continue
  if {$ok} {
    set count_zero $net
    break
  }
}
if {$count_zero eq ""} {
  fail "no net with word_count == 0 among [llength $candidates] candidates"
}
puts "ECO: word_count == 0 is net [$count_zero getName]"

# The input of the first_early register's D gate that carries word_valid and
# word_first. It must keep the unchanged word_first.
set early_gate [[driver_iterm [pin_net $first_early D]] getInst]
set early_pin ""
foreach iterm [$early_gate getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  if {[net_support [$iterm getNet]] ne [lsort [list [$word_first getName] [$word_valid getName]]]} continue
  foreach values [assignments [list $word_first $word_valid]] {
    set expected [expr {[dict get $values [$word_first getName]] && [dict get $values [$word_valid getName]]}]
    if {[net_value [$iterm getNet] $values] != $expected} {
      fail "[$early_gate getName]/[[$iterm getMTerm] getName] is not word_first and word_valid"
    }
  }
  if {$early_pin ne ""} {
    fail "two inputs of [$early_gate getName] carry word_first and word_valid"
  }
  set early_pin $iterm
}
if {$early_pin eq ""} {
  fail "no input of [$early_gate getName] carries word_first and word_valid"
}
puts "ECO: first_early reads word_first through [$early_gate getName]/[[$early_pin getMTerm] getName]"

# Loads of word_first's output that take the gated value: all but scan data.
set first_loads {}
foreach iterm [$first_n getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "SI"} continue
  lappend first_loads $iterm
}

set d_pslverr [pin_net $pslverr D]
set d_prdata0 [pin_net $prdata0 D]
set d_prdata1 [pin_net $prdata1 D]

# ENDPOINTS
# Every register behind a changed net, for slack before and after.
proc endpoint_pins {} {
  global first_loads early_gate pslverr prdata0 prdata1
  set registers [dict create]
  set pending [lmap iterm $first_loads { $iterm getInst }]
  lappend pending $early_gate
  set seen {}
  while {[llength $pending]} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    if {[[$inst getMaster] isSequential]} {
      dict set registers [$inst getName] 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend pending [$load getInst]
        }
      }
    }
  }
  foreach inst [list $pslverr $prdata0 $prdata1] {
    dict set registers [$inst getName] 1
  }
  return [lmap name [dict keys $registers] { get_pins "[string map {\[ \\\[ \] \\\]} $name]/D" }]
}

proc report_endpoints {file label} {
  set pins [endpoint_pins]
  set channel [open $file a]
  puts $channel "# $label"
  close $channel
  report_checks -to $pins -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
    -format end -unique_paths_to_endpoint >> $file
  report_checks -to $pins -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 \
    -format end -unique_paths_to_endpoint >> $file
}

file delete $reports/eco_endpoints.rpt
report_endpoints $reports/eco_endpoints.rpt "release 1.2, base SPEF"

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

# make FUNCTION NAME INPUTS LOADS: takes the free spare that can make
# FUNCTION nearest to the middle of the cells that drive its INPUTS and of the
# LOADS cells that it will drive, joins it to the INPUTS nets and to a new net
# eco2_NAME, and returns that net. A substitute kind counts as
# ECO_SUBSTITUTE_COST um further away, because it is slower than the named
# kind.
proc make {function name inputs loads} {
  global block spares recipes used touched gate_lines reach unit new_loads
  set anchors $loads
  foreach net $inputs {
    set driver [driver_iterm $net]
    if {$driver ne "NULL"} {
      lappend anchors [$driver getInst]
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
  set output [odb::dbNet_create $block eco2_$name]
  [$inst findITerm Y] connect $output
  dict set touched [$output getName] $output
  lappend used $inst
  lappend gate_lines [format "%-12s %-6s %-26s %-22s %6.1f um from (%.1f, %.1f)" $name $function [$inst getName] \
    [[$inst getMaster] getName] [expr {$distance / $unit}] [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
  return $output
}

# The tie net of the spare group nearest to a cell.
proc spare_tie_net {inst} {
  global block
  lassign [center $inst] x y
  set best ""
  foreach tie [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_tie$} [$tie getName]]} continue
    lassign [center $tie] tx ty
    set distance [expr {hypot($tx - $x, $ty - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $tie]
    }
  }
  set net [$block findNet "[string range [[lindex $best 1] getName] 0 end-4]_low"]
  if {$net eq "NULL"} {
    fail "no tie net beside [[lindex $best 1] getName]"
  }
  return $net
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

# STRAY FRAME STARTS
# Every reader of word_first except the first_early register sees
# word_first & (word_count == 0). A start inside an open frame then leaves
# the word index, the slot and the counters as for any other word, and
# first_early still sees the unchanged word_first. The count arrives later
# than word_first, so the gate sits on the path from word_count, and the
# load with the least setup slack gets a gate of its own.
set distributor [concat [list $word_first] [lmap iterm $first_loads { $iterm getInst }]]
set first_raw [make inv first_raw [list $first_n] $distributor]
set by_slack {}
foreach iterm $first_loads {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  lappend by_slack [list [get_property $pin slack_max] $iterm]
}
set by_slack [lsort -real -index 0 $by_slack]
set critical [lindex $by_slack 0 1]
set critical_gated_n [make nand2 first_gated_n [list $first_raw $count_zero] [list [$critical getInst]]]
move_load $critical $critical_gated_n
set others [lmap entry [lrange $by_slack 1 end] { lindex $entry 1 }]
set other_gated_n [make nand2 first_gated_other_n [list $first_raw $count_zero] [lmap iterm $others { $iterm getInst }]]
foreach iterm $others {
  move_load $iterm $other_gated_n
}
puts "ECO: word_first's load with the least slack is [[$critical getInst] getName] ([format %.1f [lindex $by_slack 0 0]] ps)"

set restart [make nor2 restart_word [list $first_n $valid_n] [list $early_gate $word_first $word_valid]]
move_load $early_pin $restart

# APB ACCESS
# sample_n is low in the setup phase of an access, as the base logic's own
# sample signal is high.
# A port whose path ends on an inverter is taken through a spare inverter.
proc port_signal {name label} {
  lassign [port_logic_net $name] net inverted
  if {$inverted} {
    return [make inv $label [list $net] {}]
  }
  return $net
}
set psel [port_signal apb_psel psel]
set penable [port_signal apb_penable penable]
set pwrite [port_signal apb_pwrite pwrite]
for {set bit 0} {$bit < 12} {incr bit} {
  set paddr($bit) [port_signal "apb_paddr\[$bit\]" paddr_$bit]
}
set penable_n [make inv penable_n [list $penable] {}]
set sample_n [make oai21 sample_n [list $penable_n $pready_n $psel] {}]

# ADDRESS DECODE
# aligned: paddr[1:0] == 0. select_id: paddr == 0. reserved_n is low for a
# word-aligned address above 0x03C or at 0x028, 0x02C, 0x038 and 0x03C,
# which is paddr[11:6] != 0 or paddr[5] & paddr[3].
set aligned [make nor2 aligned [list $paddr(0) $paddr(1)] {}]
set low_23 [make nor2 low_23 [list $paddr(2) $paddr(3)] {}]
set low_45 [make nor2 low_45 [list $paddr(4) $paddr(5)] {}]
set low_67 [make nor2 low_67 [list $paddr(6) $paddr(7)] {}]
set low_89 [make nor2 low_89 [list $paddr(8) $paddr(9)] {}]
set low_1011 [make nor2 low_1011 [list $paddr(10) $paddr(11)] {}]
set high_any [make nand2 high_any [list $low_67 $low_89] {}]
set word_any [make nand2 word_any [list $aligned $low_23] {}]
set middle_any [make nand2 middle_any [list $low_45 $low_1011] {}]
set id_part [make nor2 id_part [list $high_any $word_any] {}]
set id_part_n [make inv id_part_n [list $id_part] {}]
set select_id [make nor2 select_id [list $id_part_n $middle_any] {}]
set gap_n [make nand2 gap_n [list $paddr(5) $paddr(3)] {}]
set upper_gap [make nand2 upper_gap [list $low_1011 $gap_n] {}]
set reserved_n [make oai21 reserved_n [list $high_any $upper_gap $aligned] {}]

# RESERVED ADDRESSES
# pslverr loads 0 instead of 1 when it samples a word-aligned reserved
# address: D = D_old & (sample_n | reserved_n).
set pslverr_d [make ao22 pslverr_d [list $d_pslverr $sample_n $d_pslverr $reserved_n] [list $pslverr]]
move_load [$pslverr findITerm D] $pslverr_d

# ID
# A read of ID loads prdata[0] with 0 and prdata[1] with 1. The old D of
# prdata[0] is 1 in exactly such a read out of reset, so it also gates the
# new 1 of prdata[1] with the APB reset.
set read_sample [make nor2 read_sample [list $pwrite $sample_n] {}]
set id_read_n [make nand2 id_read_n [list $select_id $read_sample] {}]
set id_read [make inv id_read [list $id_read_n] {}]
set prdata0_d [make and2 prdata0_d [list $d_prdata0 $id_read_n] [list $prdata0]]
set prdata1_d [make ao22 prdata1_d [list $d_prdata1 $d_prdata1 $id_read $d_prdata0] [list $prdata1]]
move_load [$prdata0 findITerm D] $prdata0_d
move_load [$prdata1 findITerm D] $prdata1_d

# LONG NETS
# Spare gates are weak, and some of the port paths end on hold delay cells.
# Where a new branch runs further than ECO_LONG_NET from its driver, a spare
# buffer halfway along it takes the far loads, to keep slews within the
# limit. The APB paths have nanoseconds of slack for the delay.
set long [expr {round($::env(ECO_LONG_NET) * $unit)}]
foreach name [lsort [dict keys $new_loads]] {
  set net [dict get $touched $name]
  set driver [driver_iterm $net]
  if {$driver eq "NULL"} continue
  lassign [center [$driver getInst]] dx dy
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm [dict get $new_loads $name] {
    if {[$iterm getNet] ne $net} continue
    lassign [center [$iterm getInst]] lx ly
    if {abs($lx - $dx) + abs($ly - $dy) > $long} {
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
  set far_net [odb::dbNet_create $block "eco2_far_[regsub -all {[^A-Za-z0-9_]} $name _]"]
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

# RECORD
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
set file [open $reports/eco_gates.txt a]
foreach line $idle_gates {
  puts $file "idle $line"
}
close $file
puts "ECO: original gates left without loads: [expr {[llength $idle_gates] ? [join $idle_gates {; }] : {none}}]"
write_db $::env(ECO_CONNECTED_DB)

# ROUTING
# Only the nets whose pins changed lose their wires. The incremental global
# route gives them guides around the routed design, and the detailed router
# routes them.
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

# TIMING AFTER
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/eco.spef
read_spef -corner slow $reports/eco.spef
read_spef -corner fast $reports/eco.spef
report_endpoints $reports/eco_endpoints.rpt "release 1.3, extracted after the change"
report_checks -path_delay max -corner slow > $reports/eco_worst.rpt
report_checks -path_delay min -corner fast >> $reports/eco_worst.rpt
write_db $::env(ECO_ROUTED_DB)
