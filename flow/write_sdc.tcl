# LIBRARIES OF ONE CORNER
# A file is written for SS and one for FF, since the clock arrivals that the
# port delays take in differ by corner.
set corner $::env(HANDOFF_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group date} {INVBUF 220122 AO 211120 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*] 0]
  }
}
foreach view $::env(HANDOFF_BLOCK_VIEWS) {
  read_liberty [string map [list CORNER $corner] $view]
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# PROJECT CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set out $::env(HANDOFF_OUT)/$::env(HANDOFF_DESIGN).$::env(HANDOFF_MODE)[dict get {slow {} fast .fast} $corner].sdc
write_sdc -digits 4 $out.timer
set file [open $out.timer]
set lines [split [read $file] \n]
close $file
file delete $out.timer
if {[lsearch -regexp $lines {^create_clock .*-waveform}] >= 0} {
  error "a clock with its own waveform, whose rising edge is not at 0"
}

# REFERENCE PINS
# The budgets count from the clock's arrival at a register near the mean of
# its tree, which the timer keeps as -reference_pin. Each such delay is
# written as a number against the clock edge instead, with the arrival at
# that pin at the file's corner added, the late one where the timer takes it
# late (input
# maximum, output minimum) and the early one elsewhere. The reconvergence
# credit that the timer gives a reference pin at the outputs cannot be
# carried by a number, so the outputs lose that margin.
proc pin_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 6 [get_pins $pin]}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at $pin"
  }
  return [list $early $late]
}

set plain {}
set resolved 0
set output_arrival {}
foreach line $lines {
  if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
          $line -> command delay before pin after]} {
    lappend plain $line
    continue
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $before -> clock] || [string match *-clock_fall* $before]} {
    error "no rising clock edge in: $line"
  }
  lassign [pin_arrival $pin $clock] early late
  set sides [regexp -all -inline -- {-min|-max} $before]
  if {![llength $sides]} {
    set sides {-min -max}
  }
  regsub -all -- {-min |-max } "$before " {} before
  foreach side $sides {
    set late_side [expr {($command eq "set_input_delay") == ($side eq "-max")}]
    set arrival [expr {$late_side ? $late : $early}]
    set value [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
    lappend plain [format "%s %.4f %s%s %s" $command $value $before $side $after]
    if {$command eq "set_output_delay" && $side eq "-max" && [regexp {\[get_ports \{([^\}]+)\}\]} $after -> port]} {
      dict set output_arrival $port $arrival
    }
    incr resolved
  }
}
# Without the clock tree flag the helper would have given no reference pin,
# and the budgets would miss the tree's latency.
if {!$resolved} {
  error "no port delay counts from a register's clock arrival"
}
puts "resolved $resolved port delays with a reference pin"

# BOUNDS TO OUTPUTS
# A maximum delay without clock latency that ends at an output takes that
# output's delay off its bound. The output delay here has the reference
# arrival taken off, so the bound loses it too, and the port keeps the
# project's limit. The timer writes such a bound as one statement whose last
# line holds the port and the value.
set statements {}
set statement {}
foreach line $plain {
  lappend statement $line
  if {![string match {*\\} $line]} {
    lappend statements $statement
    set statement {}
  }
}
set plain {}
foreach statement $statements {
  set text [join $statement \n]
  set ports [regexp -all -inline {\[get_ports \{[^\}]+\}\]} $text]
  set bounded [lmap port $ports { regexp {\{([^\}]+)\}} $port -> name; expr {[dict exists $output_arrival $name] ? $name : [continue]} }]
  if {[string match set_max_delay* $text] && [regexp {\-to} $text] && [llength $bounded]} {
    if {![string match "*-ignore_clock_latency*" $text]
        || ![regexp {^(.*-to \[get_ports \{([^\}]+)\}\]) ([-0-9.]+)$} $text -> head port value]
        || [llength $bounded] != 1 || [lindex $bounded 0] ne $port} {
      error "a maximum delay to an output with a reference pin in a form not handled: $text"
    }
    set text [format "%s %.4f" $head [expr {$value - [dict get $output_arrival $port]}]]
    puts "bound to $port: $value less its reference arrival"
  }
  if {$text eq ""} {
    lappend plain ""
  } else {
    lappend plain {*}[split $text \n]
  }
}

# STANDING ALONE
# The file must run in any timer without the sign-off command's helper.
set note "# Port delays count from the clock edge. Where the project's constraints count\n"
append note "# from a register's clock arrival, that arrival at $tag is part of the number."
set text [join [linsert $plain 2 $note] \n]
if {[regexp -line {^\s*source\M} $text]} {
  error "the written constraints source a file"
}
foreach word {reference_pin /opt/signoff at_mean_arrival mean_clock_arrival clock_arrival::} {
  if {[regexp -line "^\[^#\]*$word" $text]} {
    error "the written constraints still hold $word"
  }
}
set file [open $out w]
puts -nonewline $file $text
close $file
