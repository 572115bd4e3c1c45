# NAMED OBJECTS
# Every name given below must select something in the product being timed,
# or the read stops, so that no constraint is lost with its object. The
# product's names (SRAM_MACRO, PARITY) come from the flow's product switch
# or from the sign-off mode's variables.
proc named {query args} {
  set options [lrange $args 0 end-1]
  set found {}
  foreach pattern [lindex $args end] {
    set objects [$query -quiet {*}$options $pattern]
    if {![llength $objects]} {
      error "[join [list $query {*}$options $pattern]] selects nothing"
    }
    lappend found {*}$objects
  }
  return $found
}

# CLOCKS
create_clock -name clk -period 10000 [named get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Shift mode holds the scan enable and the test mode high, so only the chains are timed here.
set_case_analysis 1 [named get_ports {scan_en test_mode}]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it carries 10% instead of the 5% of the other cells.
set srams [named get_lib_cells */$::env(SRAM_MACRO)]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]
# Timing views are written without the clock's driver, which would otherwise
# be counted into every arc of the view.
if {![info exists ::lane_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [named get_ports clk]
}

# PORT BUDGETS
# The tester gives every port 4 ns each way of the 10 ns shift clock.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
