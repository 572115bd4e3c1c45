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
create_clock -name clk -period 833.33 [named get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# The scan enable and the test mode stay free, so that the flow repairs hold on
# the shift paths too. Sign-off holds them in each mode.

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
# Every lane port is registered at the lane edge, so a port path inside the lane
# is one register and its buffers, and the rest of the period goes to the top:
#   inputs arrive 0.25 * 833.33 = 208 ps after the mean clock arrival (the top's launch and spine)
#   outputs are due at 208 ps too, an output delay of 833 - 208 = 625 ps (the top's spine and capture)
# The earliest change is taken at the edge itself (0 ps both ways), so hold at
# the boundary is closed inside the lane.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_late 208
set output_late 625

# reset and lane index
set control_inputs [named get_ports {rst_n slot[*]}]
set_input_delay {*}$outside -max $input_late $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# frame writes and pass start
set frame_inputs [named get_ports {wr_valid wr_slot[*] wr_word[*] wr_data[*] frm_start frm_slot[*]}]
set_input_delay {*}$outside -max $input_late $frame_inputs
set_input_delay {*}$outside -min 0 $frame_inputs

# rotation from the hub
set rotation_inputs [named get_ports {rot_valid rot_turn[*]}]
set_input_delay {*}$outside -max $input_late $rotation_inputs
set_input_delay {*}$outside -min 0 $rotation_inputs

# search samples to the hub
set search_outputs [named get_ports {srch_valid srch_last srch_data[*]}]
set_output_delay {*}$outside -max $output_late $search_outputs
set_output_delay {*}$outside -min 0 $search_outputs

# transmit samples to the summer
set transmit_outputs [named get_ports {tx_valid tx_first tx_data[*]}]
set_output_delay {*}$outside -max $output_late $transmit_outputs
set_output_delay {*}$outside -min 0 $transmit_outputs

# memory test
set_input_delay {*}$outside -max $input_late [named get_ports bist_start]
set_input_delay {*}$outside -min 0 [named get_ports bist_start]
set_output_delay {*}$outside -max $output_late [named get_ports {bist_done bist_fail[*]}]
set_output_delay {*}$outside -min 0 [named get_ports {bist_done bist_fail[*]}]

# parity errors to the top, release 3.0 alone
if {$::env(PARITY)} {
  set parity_outputs [named get_ports {par_err[*]}]
  set_output_delay {*}$outside -max $output_late $parity_outputs
  set_output_delay {*}$outside -min 0 $parity_outputs
}

# scan
set test_inputs [named get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $input_late $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $output_late [named get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [named get_ports {scan_out[*]}]
# The chains carry data only in shift mode, whose constraints time scan_out at
# 10 ns. Here the port keeps its hold check and loses the setup check.
set_false_path -setup -to [named get_ports {scan_out[*]}]
