# DATABASE AND TOOLS
# Release 1.3's routed top, with the stage's shared queries and steps.
set eco_prefix eco3
source [file join [file dirname [info script]] eco_common.tcl]

# BASE LOGIC
# The ready registers, the word register, and the reset pins where their
# input buffers end, beside the reset synchronizers.
set ready [register u_distributor.sym_ready]
set word_valid [register u_distributor.word_valid]
set apb_ready [register u_apb_regs.pready]
set core_pin [port_signal rst_n rst_pin]
set apb_pin [port_signal apb_presetn apb_pin]

# port_source PORT REGISTER: the buffer that drives PORT and the net at its
# input, proved to carry REGISTER's value and nothing else.
proc port_source {port register} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "no port $port"
  }
  set driver [driver_iterm [$bterm getNet]]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    fail "port $port is not driven by a buffer"
  }
  set buffer [$driver getInst]
  set net [pin_net $buffer A]
  set name [$register getName]
  if {[net_support $net] ne [list $name]} {
    fail "the input of $port's buffer, [$net getName], does not depend on $name alone"
  }
  foreach value {0 1} {
    if {[net_value $net [dict create $name $value]] != $value} {
      fail "the input of $port's buffer, [$net getName], is not $name"
    }
  }
  return [list $buffer $net]
}

# Instances in the combinational fan-in of a net.
proc cone_cells {net} {
  set cells {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [dict exists $cells [$inst getName]]} continue
    dict set cells [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return $cells
}

# Registers and ports that an instance's output reaches through combinational
# cells.
proc fanout_ends {inst} {
  set ends {}
  set seen {}
  set pending [list $inst]
  while {[llength $pending]} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach bterm [[$iterm getNet] getBTerms] {
        dict set ends "port:[$bterm getName]" 1
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        if {[[[$load getInst] getMaster] isSequential]} {
          dict set ends "[[$load getInst] getName]/[[$load getMTerm] getName]" 1
        } else {
          lappend pending [$load getInst]
        }
      }
    }
  }
  return [lsort [dict keys $ends]]
}

# ENDPOINTS
# The two ports, the word register, and every register that the APB ready
# register reaches through logic, before and after the change.
proc endpoint_pins {} {
  global word_valid apb_ready
  set pins [list "[$word_valid getName]/D"]
  foreach end [fanout_ends $apb_ready] {
    if {[string match */D $end]} {
      lappend pins $end
    }
  }
  set objects [get_ports {sym_ready apb_pready}]
  foreach pin [lsort -unique $pins] {
    lappend objects [get_pins [string map {\[ \\\[ \] \\\]} $pin]]
  }
  return $objects
}

proc report_reset_arcs {file label} {
  global word_valid
  set word_pin [get_pins "[string map {\[ \\\[ \] \\\]} [$word_valid getName]]/D"]
  set channel [open $file a]
  puts $channel "# $label"
  close $channel
  foreach corner {slow fast} {
    foreach {from to} [list rst_n [get_ports sym_ready] rst_n $word_pin apb_presetn [get_ports apb_pready]] {
      report_checks -from [get_ports $from] -to $to -path_delay max -corner $corner -format end >> $file
    }
  }
}

# The reports before the change are taken with the base's SPEF, after it with
# the stage's own extraction.
file delete $reports/eco_endpoints.rpt $reports/eco_reset_arcs.rpt
report_endpoints $reports/eco_endpoints.rpt "release 1.3, base SPEF" [endpoint_pins]
report_reset_arcs $reports/eco_reset_arcs.rpt "release 1.3, base SPEF"

# SYMBOL PORT
# The buffer of sym_ready and the word register's D gate that reads the ready
# register take ready & rst_n. Every other reader of the register
# keeps it ungated. Each gated reader must lie in the word register's D cone
# and reach nothing else, so that the look-ahead of the ready logic is left
# as it is.
lassign [port_source sym_ready $ready] ready_buffer ready_net
set word_d [pin_net $word_valid D]
set word_cone [cone_cells $word_d]
set accept_loads {}
foreach iterm [$ready_net getITerms] {
  if {![$iterm isInputSignal] || [$iterm getInst] eq $ready_buffer} continue
  set inst [$iterm getInst]
  if {![dict exists $word_cone [$inst getName]]} {
    fail "[$inst getName]/[[$iterm getMTerm] getName] reads [$ready_net getName] outside the word register's D cone"
  }
  set ends [fanout_ends $inst]
  if {$ends ne [list "[$word_valid getName]/D"]} {
    fail "[$inst getName] reaches [join $ends {, }] besides the word register"
  }
  lappend accept_loads $iterm
}
if {![llength $accept_loads]} {
  fail "no reader of [$ready_net getName] in the word register's D cone"
}

# The word register's D before the change, over every value of its support.
set word_support [net_support $word_d]
set word_before {}
foreach values [signal_assignments $word_support] {
  dict set word_before $values [net_value $word_d $values]
}
puts "ECO: sym_ready's buffer [$ready_buffer getName] reads [$ready_net getName],\
  the word register reads it through [join [lmap iterm $accept_loads { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }] {, }]"

# The gate sits by the port's buffer. The reset pin's buffers end about
# 100 um away, by the synchronizers, on a small inverter that cannot drive
# the long branch within the slew limit. The branch starts at a spare buffer
# beside that inverter and gets another halfway along (LONG NETS).
set pin_driver [[driver_iterm $core_pin] getInst]
set core_pin_far [make buf rst_pin [list $core_pin] {} [list $pin_driver]]
set anchors [concat [list $ready_buffer] [lmap iterm $accept_loads { $iterm getInst }]]
set ready_gated [make and2 ready_gated [list $ready_net $core_pin_far] [list $ready_buffer] $anchors]
move_load [$ready_buffer findITerm A] $ready_gated
foreach iterm $accept_loads {
  move_load $iterm $ready_gated
}

# APB READY
# Every reader of the APB ready register but scan data takes
# access_ready = pready & !(core_up_last & !core_up), so an access decided
# while the core was up waits one cycle when the APB side sees the core go
# into reset, and is decided again. Readers of the register's QN take its
# inverse. The port's buffer then takes access_ready & apb_presetn.
lassign [port_source apb_pready $apb_ready] apb_buffer apb_ready_net
set core_up [register u_apb_regs.u_core_up_sync.q]
set core_up_last [register u_apb_regs.core_up_last]
set apb_ready_qn [pin_net $apb_ready QN]
set apb_inverter [[driver_iterm $apb_ready_net] getInst]
set apb_readers {}
foreach {net polarity} [list $apb_ready_net 1 $apb_ready_qn 0] {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $apb_buffer || [$iterm getInst] eq $apb_inverter} continue
    if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "SI"} continue
    lappend apb_readers [list $iterm $polarity]
  }
}
if {![llength $apb_readers]} {
  fail "no reader of [$apb_ready getName] in the APB registers"
}
set apb_anchors [list $apb_ready]
set up_last [make inv core_up_last [list [pin_net $core_up_last QN]] {} $apb_anchors]
set down_edge_n [make nand2 core_down_edge_n [list $up_last [pin_net $core_up QN]] {} $apb_anchors]
set access_ready_n [make nand2 access_ready_n [list $apb_ready_net $down_edge_n] {} $apb_anchors]
set access_ready [make inv access_ready [list $access_ready_n] {} $apb_anchors]
foreach reader $apb_readers {
  lassign $reader iterm polarity
  move_load $iterm [expr {$polarity ? $access_ready : $access_ready_n}]
}
set apb_gated [make and2 apb_ready_gated [list $access_ready $apb_pin] [list $apb_buffer] [list $apb_buffer]]
move_load [$apb_buffer findITerm A] $apb_gated

# PROOFS
# The new logic, evaluated over every value of its support: sym_ready is its
# register and rst_n, every APB reader sees access_ready in its own polarity,
# apb_pready is access_ready and apb_presetn, and the word register's D is
# its old function and rst_n.
set sym_port [[$block findBTerm sym_ready] getNet]
foreach values [signal_assignments [list [$ready getName] port:rst_n]] {
  if {[net_value $sym_port $values] != ([dict get $values [$ready getName]] && [dict get $values port:rst_n])} {
    fail "sym_ready is not [$ready getName] and rst_n"
  }
}
set apb_port [[$block findBTerm apb_pready] getNet]
foreach values [signal_assignments [list [$apb_ready getName] [$core_up getName] [$core_up_last getName] port:apb_presetn]] {
  set ready_value [expr {[dict get $values [$apb_ready getName]]
    && !([dict get $values [$core_up_last getName]] && ![dict get $values [$core_up getName]])}]
  foreach reader $apb_readers {
    lassign $reader iterm polarity
    if {[net_value [$iterm getNet] $values] != ($polarity ? $ready_value : !$ready_value)} {
      fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] does not see access_ready"
    }
  }
  if {[net_value $apb_port $values] != ($ready_value && [dict get $values port:apb_presetn])} {
    fail "apb_pready is not access_ready and apb_presetn"
  }
}

set support_after [net_support $word_d]
if {$support_after ne [lsort [concat $word_support [list port:rst_n]]]} {
  fail "the word register's D depends on [join $support_after {, }]"
}
foreach values [signal_assignments $support_after] {
  set before [dict get $word_before [dict remove $values port:rst_n]]
  if {[net_value $word_d $values] != ($before && [dict get $values port:rst_n])} {
    fail "the word register's D is not its old function gated by rst_n"
  }
}
puts "ECO: proved sym_ready, apb_pready, [llength $apb_readers] readers of [$apb_ready getName] and [$word_valid getName]/D"

# LONG NETS, RECORD AND ROUTING
# The APB reset pin's net already runs to the synchronizers beside the new
# gate, so only branches far from every old load get a buffer.
buffer_long_nets 1
write_record
write_db $::env(ECO_CONNECTED_DB)
route_touched
extract_after "release 1.4, extracted after the change" [endpoint_pins]
report_reset_arcs $reports/eco_reset_arcs.rpt "release 1.4, extracted after the change"
