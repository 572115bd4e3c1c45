# LIBRARIES OF ONE CORNER
set corner $::env(SDC_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group date} {INVBUF 220122 AO 211120 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*] 0]
  }
}
foreach view $::env(SDC_MACRO_VIEWS) {
  read_liberty [string map [list CORNER $corner] $view]
}
read_db $::env(SDC_DB)
read_spef $::env(SDC_SPEF)

# CONSTRAINTS
# The project's constraints are read as the flow reads them. The plain ones
# must stand alone: the session refuses every source command, and the file
# gets neither the clock tree flag nor propagated clocks from the session.
if {$::env(SDC_KIND) eq "project"} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
} else {
  rename source {}
  proc source {args} {
    error "the plain constraints source $args"
  }
  read_sdc $::env(SDC_FILE)
}

# A reference pin gets the reconvergence credit between its clock path and
# the launching or capturing register's, which no number against the clock
# can carry. Both sessions time without it, so the tables compare the
# constraints alone.
set ::sta_crpr_enabled $::env(SDC_CRPR)

# PORT TIMING
# Arrival, required time and slack at every port, for each clock edge, each
# transition and both the early and the late figure. A port that no clock
# reaches is listed as such, so that a port the other file times shows up.
proc figures {command port} {
  with_output_to_variable text {$command -digits 4 $port}
  set found {}
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[string match {\[*\]*} $line]} {
      puts $line
      continue
    }
    if {![regexp {^(\(\S+ [v^]\))?\s*r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock rise_min rise_max fall_min fall_max]} {
      error "unread line of $command at [get_full_name $port]: $line"
    }
    set clock [expr {$clock eq "" ? "unclocked" : [string map {( "" ) "" " " ""} $clock]}]
    foreach {edge side value} [list rise min $rise_min rise max $rise_max fall min $fall_min fall max $fall_max] {
      if {$value ne "---"} {
        lappend found [list $clock $edge $side $value]
      }
    }
  }
  return $found
}

set out [open $::env(SDC_OUT) w]
puts $out "port\tclock\tfigure\tedge\tside\tps"
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
                [concat [all_inputs] [all_outputs]]] {
  set name [get_full_name $port]
  set count 0
  foreach {figure command} {arrival report_arrival required report_required slack report_slack} {
    foreach entry [figures $command $port] {
      lassign $entry clock edge side value
      puts $out [join [list $name $clock $figure $edge $side $value] \t]
      incr count
    }
  }
  if {!$count} {
    puts $out "$name\t-\tnone\t-\t-\t-"
  }
}
close $out
