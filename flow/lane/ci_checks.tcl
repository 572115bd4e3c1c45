# LANE CHECKS AFTER GLOBAL PLACEMENT
# One session a mode. Any finding fails the run.
set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL  $text"
}

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF AO OA SIMPLE SEQ} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
read_liberty $lib_dir/$::env(SRAM_MACRO).lib
read_db $::env(LANE_DB)
set block [ord::get_db_block]
set mode [file rootname [file tail $::env(LANE_SDC)]]

# CONSTRAINTS
# A warning while the SDC is read, such as a name that matches nothing, counts as an error.
utl::teeStringBegin
read_sdc $::env(LANE_SDC)
set text [utl::teeStringEnd]
foreach line [split $text \n] {
  if {[regexp -nocase {warning|error} $line]} {
    fail "$mode: $line"
  }
}

# UNCONSTRAINED ENDPOINTS
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose
set text [utl::teeStringEnd]
foreach line [split $text \n] {
  if {[regexp -nocase {warning|unconstrained|no clock|no input delay|no output delay|loop} $line]} {
    fail "$mode check_setup: $line"
  }
}
utl::teeStringBegin
report_checks -unconstrained -format end -group_path_count 5
set text [utl::teeStringEnd]
if {[regexp {unconstrained} $text]} {
  fail "$mode: report_checks lists unconstrained paths"
}

# MACROS
set core [$block getCoreArea]
set grid [[[$block getDb] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ne "R0"} {
    fail "macro $name is [$inst getOrient], not R0"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach row [$block getRows] {
    set rowbox [$row getBBox]
    if {[$rowbox xMax] > [$box xMin] && [$rowbox xMin] < [$box xMax] &&
        [$rowbox yMax] > [$box yMin] && [$rowbox yMin] < [$box yMax]} {
      fail "macro $name lies over row [$row getName]"
      break
    }
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning}]} {
    fail "$net: grid or macro supply pins not connected"
  }
}

if {[llength $failures]} {
  puts "[llength $failures] findings in $mode"
  exit 1
}
puts "$mode: no findings"
