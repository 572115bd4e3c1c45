# DATABASE AND TOOLS
# Release 1.2's routed top, with the stage's shared queries and steps.
set eco_prefix eco2
source [file join [file dirname [info script]] eco_common.tcl]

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


file delete $reports/eco_endpoints.rpt
report_endpoints $reports/eco_endpoints.rpt "release 1.2, base SPEF" [endpoint_pins]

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

# LONG NETS, RECORD AND ROUTING
buffer_long_nets
write_record
write_db $::env(ECO_CONNECTED_DB)
route_touched
extract_after "release 1.3, extracted after the change" [endpoint_pins]
