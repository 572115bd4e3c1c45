# LIBRARIES OF ONE CORNER
set corner $::env(PORTS_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group date} {INVBUF 220122 AO 211120 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*] 0]
  }
}
foreach view $::env(PORTS_MACRO_VIEWS) {
  read_liberty [string map [list CORNER $corner] $view]
}
read_db $::env(PORTS_DB)
read_spef $::env(PORTS_SPEF)

set clock_ports $::env(PORTS_CLOCKS)
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $clock_ports} {
    lappend inputs $name
  }
}
set outputs [lmap port [all_outputs] { get_full_name $port }]
set out [open $::env(PORTS_OUT) w]

# CONSTRAINED PORTS
# With the level's own constraints, a port is constrained when a timed path
# starts or ends at it. Nothing else is measured in this pass.
if {[info exists ::env(PORTS_SDC)]} {
  set ::lane_views 1
  set ::clock_tree_built 1
  read_sdc $::env(PORTS_SDC)
  set_propagated_clock [all_clocks]
  foreach name $inputs {
    if {[llength [find_timing_paths -from [get_ports $name] -path_delay min_max -group_path_count 1]]} {
      puts $out "$name\tinput"
    }
  }
  foreach name $outputs {
    if {[llength [find_timing_paths -to [get_ports $name] -path_delay min_max -group_path_count 1]]} {
      puts $out "$name\toutput"
    }
  }
  close $out
  exit
}

# NEUTRAL CONTEXT
# The timing view is a table over the slew at each input and the load at
# each output, taken from the clock port with no source latency and no
# derate. Here every input has no slew, every output the given load, and
# the ports' delays are zero against one clock at a time, so each figure
# reads off the first row of the view's tables.
set period 10000
foreach name $clock_ports {
  create_clock -name $name -period $period [get_ports $name]
}
set_propagated_clock [all_clocks]
dict for {pin value} $::env(PORTS_CASE) {
  set_case_analysis $value [get_ports $pin]
}
set_input_transition 0 [all_inputs]
set_load $::env(PORTS_LOAD) [all_outputs]

# Paths of a port can fall in several groups (a recovery check beside a
# register's data), so each figure is read off the one of least slack.
proc worst {paths property} {
  if {![llength $paths]} {
    return ""
  }
  set least [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $least slack]} {
      set least $path
    }
  }
  return [get_property $least $property]
}

# PORT FIGURES
# Setup is the period less the setup slack, hold the negative hold slack,
# and an output's figure its arrival, each for a rising and a falling port.
# Inputs are timed with no output delay and outputs with no input delay, so
# that a path through gates alone from an input to an output enters neither.
puts $out "port\tclock\tcheck\tedge\tps"
foreach clock $clock_ports {
  set data_inputs [get_ports $inputs]
  set_input_delay 0 -clock $clock $data_inputs
  foreach name $inputs {
    set port [get_ports $name]
    foreach edge {rise fall} {
      set slack [worst [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay max] slack]
      if {$slack ne ""} {
        puts $out [format "%s\t%s\tsetup\t%s\t%.3f" $name $clock $edge [expr {$period - $slack}]]
      }
      set slack [worst [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay min] slack]
      if {$slack ne ""} {
        puts $out [format "%s\t%s\thold\t%s\t%.3f" $name $clock $edge [expr {-$slack}]]
      }
    }
  }
  unset_input_delay -clock $clock $data_inputs
  set_output_delay 0 -clock $clock [get_ports $outputs]
  foreach name $outputs {
    set port [get_ports $name]
    foreach edge {rise fall} {
      foreach {side check} {max late min early} {
        set arrival [worst [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $side] arrival]
        if {$arrival ne ""} {
          puts $out [format "%s\t%s\t%s\t%s\t%.3f" $name $clock $check $edge $arrival]
        }
      }
    }
  }
  unset_output_delay -clock $clock [get_ports $outputs]
}

# ARCS THROUGH GATES ALONE
# An input that reaches an output without a register between (from release
# 1.4 the reset pins to the ready ports) gives the output's arrival with the
# input switching at 0, late and early, with the input's name in the clock
# column.
set clock [lindex $clock_ports 0]
set_input_delay 0 -clock $clock [get_ports $inputs]
set_output_delay 0 -clock $clock [get_ports $outputs]
foreach name $outputs {
  foreach edge {rise fall} {
    foreach {side check} {max through_late min through_early} {
      set figures {}
      foreach path [find_timing_paths -from [get_ports $inputs] -${edge}_to [get_ports $name] -path_delay $side \
                      -group_path_count 10000 -endpoint_path_count 10000 -unique_paths_to_endpoint] {
        set from [get_full_name [get_property $path startpoint]]
        set arrival [get_property $path arrival]
        if {![dict exists $figures $from]
            || ($side eq "max" ? $arrival > [dict get $figures $from] : $arrival < [dict get $figures $from])} {
          dict set figures $from $arrival
        }
      }
      dict for {from arrival} $figures {
        puts $out [format "%s\t%s\t%s\t%s\t%.3f" $name $from $check $edge $arrival]
      }
    }
  }
}
unset_input_delay -clock $clock [get_ports $inputs]
unset_output_delay -clock $clock [get_ports $outputs]

# CLOCK LATENCY
# The earliest and the latest rising arrival at a register, the clock tree
# inside each block included.
foreach clock $clock_ports {
  with_output_to_variable text {report_clock_latency -include_internal_latency -clock $clock -digits 3}
  if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $text -> early late]} {
    error "no rising latency of $clock in its report"
  }
  puts $out [format "%s\t%s\tlatency_min\trise\t%.3f" $clock $clock $early]
  puts $out [format "%s\t%s\tlatency_max\trise\t%.3f" $clock $clock $late]
}
close $out
