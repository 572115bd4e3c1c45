# INPUTS
# A missing file ends the session at once, so that no level is ever timed
# without its wires or its constraints.
set design $::env(FLAT_DESIGN)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set reports $::env(FLAT_REPORTS)
set skew_limit $::env(FLAT_SKEW_LIMIT)
set instances {}
if {[info exists ::env(FLAT_BLOCK_INSTANCES)]} {
  set instances $::env(FLAT_BLOCK_INSTANCES)
}
set tag [dict get {slow SS typical TT fast FF} $corner]
set label "$design $mode $tag"

set inputs [list $::env(FLAT_NETLIST) $::env(FLAT_SPEF) $::env(FLAT_SDC)]
if {[llength $instances]} {
  lappend inputs $::env(FLAT_BLOCK_NETLIST) $::env(FLAT_BLOCK_SPEF)
}
foreach path $inputs {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "FAIL  $label: missing input $path"
    exit 1
  }
}
file mkdir $reports
set failures {}

# LIBRARIES OF ONE CORNER
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group date} {INVBUF 220122 AO 211120 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*] 0]
  }
}
# The SRAM has a typical view only, which the constraints derate by 10%.
set sram_macro $::env(SRAM_MACRO)
read_liberty $lib_dir/$sram_macro.lib

# NETLISTS
# Every copy of the block links to the same netlist.
if {[llength $instances]} {
  read_verilog $::env(FLAT_BLOCK_NETLIST)
}
read_verilog $::env(FLAT_NETLIST)
if {![link_design -no_black_boxes $design]} {
  puts "FAIL  $label: $design does not link, a cell has neither Liberty nor netlist"
  exit 1
}
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || ![get_property $cell is_hierarchical]} {
    puts "FAIL  $label: $instance is not a linked copy of the block"
    exit 1
  }
}

# PARASITICS
read_spef $::env(FLAT_SPEF)
foreach instance $instances {
  read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
}

# Only a driver with loads must be annotated. The full adders' spare outputs
# drive nothing and have no net in any SPEF.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation \n] {
  if {![string match " *" $line]} continue
  set pin [get_pins -quiet [string trim $line]]
  if {![llength $pin]} continue
  if {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] > 1} {
    lappend bare [get_full_name $pin]
  }
}
if {[llength $bare]} {
  lappend failures "[llength $bare] loaded drivers without parasitics, first [lindex $bare 0]"
}

# CONSTRAINTS
# The tree is built, so the port budgets count from the registers' mean
# clock arrival, now taken over the blocks' registers too. With the blocks
# linked the SRAMs are instances, which the constraints must find and derate.
set ::clock_tree_built 1
if {[llength $instances]} {
  set ::lanes_linked 1
}
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
  puts "FAIL  $label: the constraints stop: $message"
  exit 1
}
set_propagated_clock [all_clocks]
if {![llength [all_clocks]]} {
  puts "FAIL  $label: the constraints define no clock"
  exit 1
}

# SLACK
proc last_word {command} {
  with_output_to_variable text {uplevel #0 $command}
  return [lindex $text end]
}

set figures {}
foreach {side name} {max setup min hold} {
  set worst [last_word [list report_worst_slack -$side -digits 2]]
  set total [last_word [list report_tns -$side -digits 2]]
  if {![string is double -strict $worst]} {
    lappend failures "no $name path is timed"
    set worst NaN
  } elseif {$worst < 0} {
    lappend failures "$name slack $worst ps"
  }
  dict set figures $name [list $worst $total]
}

set srams [get_cells -quiet -hierarchical -filter "ref_name == $sram_macro" *]
set sram_line [format "%d %s instances derated 0.90 early, 1.10 late" [llength $srams] $sram_macro]
set report $reports/slack.rpt
set channel [open $report w]
puts $channel $sram_line
close $channel
report_worst_slack -max -digits 2 >> $report
report_tns -max -digits 2 >> $report
report_worst_slack -min -digits 2 >> $report
report_tns -min -digits 2 >> $report
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 10 -sort_by_slack -format end -digits 2 >> $report
  report_checks -path_delay $side -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 2 >> $report
}

# PATHS ACROSS A BLOCK EDGE
set edge_pins {}
foreach instance $instances {
  lappend edge_pins {*}[get_pins -quiet $instance/*]
}
set report $reports/boundary.rpt
file delete $report
if {[llength $edge_pins]} {
  foreach side {max min} {
    report_checks -path_delay $side -through $edge_pins -group_path_count 10 -sort_by_slack -format end \
      -digits 2 >> $report
    report_checks -path_delay $side -through $edge_pins -group_path_count 10 -sort_by_slack \
      -format full_clock_expanded -digits 2 >> $report
  }
}
set crossing_slack {}
foreach side {max min} {
  set slack "-"
  if {[llength $edge_pins]} {
    set path [lindex [find_timing_paths -path_delay $side -through $edge_pins -group_path_count 1 -sort_by_slack] 0]
    if {$path ne ""} {
      set slack [format %.2f [get_property $path slack]]
    }
  }
  lappend crossing_slack $slack
}

# SKEW
# A register's clock arrives midway between its early and its late arrival
# at this corner. The pairs are the launching and capturing registers of the
# worst setup and hold path to every endpoint, and of up to 20 paths to each
# endpoint behind a block's pin. Registers on different clocks make no pair.
proc owner {pin_name} {
  return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}
proc block_of {name} {
  if {[regexp {^([^/]+)/} $name -> head] && $head in $::instances} {
    return $head
  }
  return ""
}

set arrival {}
foreach pin [all_registers -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set clocks [get_property $pin clocks]
  if {![string is double -strict $early] || ![string is double -strict $late] || ![llength $clocks]} continue
  dict set arrival [owner [get_full_name $pin]] \
    [list [get_name [lindex $clocks 0]] [expr {($early + $late) / 2}]]
}

# Path objects go stale at the next search, so each search is read at once.
proc add_pairs {args} {
  foreach path [find_timing_paths {*}$args -group_path_count 100000000] {
    set launch [owner [get_full_name [get_property $path startpoint]]]
    set capture [owner [get_full_name [get_property $path endpoint]]]
    if {![dict exists $::arrival $launch] || ![dict exists $::arrival $capture]} continue
    lassign [dict get $::arrival $launch] launch_clock launch_time
    lassign [dict get $::arrival $capture] capture_clock capture_time
    if {$launch_clock ne $capture_clock} continue
    dict set ::pairs [list $launch $capture] [expr {$launch_time - $capture_time}]
  }
}

set pairs {}
add_pairs -path_delay max -endpoint_path_count 1
add_pairs -path_delay min -endpoint_path_count 1
if {[llength $edge_pins]} {
  add_pairs -path_delay min_max -through $edge_pins -endpoint_path_count 20
}

set ranked {}
dict for {pair skew} $pairs {
  lassign $pair launch capture
  set crossing [expr {[block_of $launch] ne [block_of $capture]}]
  lappend ranked [list [expr {abs($skew)}] $skew $crossing $launch $capture]
}
set ranked [lsort -real -decreasing -index 0 $ranked]
set crossing_ranked [lsearch -all -inline -index 2 $ranked 1]

set report [open $reports/skew.rpt w]
puts $report "Clock skew, $label: launch minus capture arrival, midway between early and late (ps)"
puts $report "[dict size $arrival] clocked registers, [dict size $pairs] pairs, [llength $crossing_ranked] across a block edge"
foreach {title list} [list "Worst pairs" $ranked "Worst pairs across a block edge" $crossing_ranked] {
  puts $report "\n$title"
  foreach entry [lrange $list 0 9] {
    lassign $entry size skew crossing launch capture
    puts $report [format "%8.2f  %s (%.2f)  ->  %s (%.2f)" $skew \
      $launch [lindex [dict get $arrival $launch] 1] $capture [lindex [dict get $arrival $capture] 1]]
  }
}
close $report

set worst_skew [expr {[llength $ranked] ? [lindex $ranked 0 0] : "NaN"}]
set crossing_skew [expr {[llength $crossing_ranked] ? [lindex $crossing_ranked 0 0] : 0.0}]
if {![llength $ranked]} {
  lappend failures "no register pair is timed"
} elseif {$worst_skew > $skew_limit} {
  lappend failures [format "skew %.1f ps over %s ps" $worst_skew $skew_limit]
}
if {[llength $instances] && ![llength $crossing_ranked]} {
  lappend failures "no register pair across a block edge is timed"
}

# VERDICT
lassign [dict get $figures setup] setup_worst setup_total
lassign [dict get $figures hold] hold_worst hold_total
set line [format "%-14s setup %7s ps (TNS %s)  hold %6s ps (TNS %s)  skew %5.1f ps\n%20s across blocks: setup %7s ps  hold %6s ps  skew %5.1f ps" \
  $label $setup_worst $setup_total $hold_worst $hold_total $worst_skew "" {*}$crossing_slack $crossing_skew]
set verdict [expr {[llength $failures] ? "FAIL  $line" : "PASS  $line"}]
if {[llength $instances]} {
  append verdict "\n      $sram_line"
}
foreach failure $failures {
  append verdict "\n      $failure"
}
set summary [open $reports/summary.txt w]
puts $summary $verdict
close $summary
puts $verdict
exit [expr {[llength $failures] > 0}]
