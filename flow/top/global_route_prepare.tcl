# LAYER RESERVE
# The spine's horizontal layers carry the lanes' buses to the hub. With the
# platform's reserve of 25% of the tracks, about 110 edges at the hub's west
# end end one or two tracks over it while their tracks are still free, so
# these layers keep 10% in reserve.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.10

# RESET NETS
# The nets from the reset pins to the asynchronous set and reset pins of the
# reset synchronizers and to the gates of the ready ports, through their
# buffers, take twice the spacing on every layer, so that switching
# neighbours couple less charge into them. A glitch there resets a clock
# domain or drops a ready, and sign-off has no noise analysis.
create_ndr -name reset_spacing -spacing "*2"
set reset_nets [dict create]
set pending {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach pin_name {SETN RESETN} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}

# branches from the pins, forward through buffers to the first gate
set forward {}
foreach port_name {rst_n apb_presetn} {
  lappend forward [[[ord::get_db_block] findBTerm $port_name] getNet]
}
while {[llength $forward]} {
  set net [lindex $forward end]
  set forward [lrange $forward 0 end-1]
  if {[lsearch -exact $pending $net] >= 0} continue
  lappend pending $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend forward [$output getNet]
        }
      }
    }
  }
}

while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $reset_nets [$net getName]] || [$net getSigType] ne "SIGNAL"} continue
  set driver_is_tie 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^TIE} [$master getName]]} {
      set driver_is_tie 1
    } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  if {$driver_is_tie} continue
  dict set reset_nets [$net getName] $net
}
foreach name [dict keys $reset_nets] {
  assign_ndr -ndr reset_spacing -net $name
}
puts "Reset nets at double spacing: [join [dict keys $reset_nets] {, }]"
