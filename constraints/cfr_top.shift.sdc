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
# The tester drives both clocks at 100 MHz, still from unrelated sources, so
# the crossings keep their bounds below.
create_clock -name clk -period 10000 [named get_ports clk]
create_clock -name apb_pclk -period 10000 [named get_ports apb_pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk apb_pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk apb_pclk}]

# MODE
# Shift mode holds the scan enable and the test mode high. The reset
# synchronizers then pass their reset pins straight through.
set_case_analysis 1 [named get_ports {scan_en test_mode}]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only and take 10%. They are instances only
# where flat timing links the lanes' netlists, and its script then sets
# lanes_linked. Elsewhere the lanes are timed by their views.
if {[info exists ::lanes_linked]} {
  set srams [named get_cells -hierarchical -filter "ref_name == $::env(SRAM_MACRO)" *]
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late 1.10 -cell_delay $srams
}

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Every port has 4 ns each way against the clock of its domain. The resets
# are plain inputs here, since the synchronizers are bypassed.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_pclk]

# core domain
set core_chains {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_chains $chain
}
set core_inputs [named get_ports [concat rst_n sym_valid sym_first {sym_data[*]} \
  [lmap chain $core_chains { string cat scan_in\[ $chain \] }]]]
set core_outputs [named get_ports [concat sym_ready out_valid out_first {out_data[*]} \
  [lmap chain $core_chains { string cat scan_out\[ $chain \] }]]]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# APB domain
set apb_inputs [named get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[36]}]
set apb_outputs [named get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[36]}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# UNIT CELLS
# Synthesis keeps the units as modules and names their cells u/q, or g[i].u/q
# inside a generate loop, while the layout and sign-off read the flat
# netlist, where they are u.q. A pattern that matches in no form stops the
# read.
proc unit_cells {pattern} {
  set module_path [string map {. /} $pattern]
  foreach form [list $module_path [string map {]/ ].} $module_path] $pattern] {
    set cells [get_cells -quiet $form]
    if {[llength $cells]} {
      return $cells
    }
  }
  error "unit_cells $pattern selects nothing"
}

# CROSSINGS
# The bounds of functional mode, since the layout is the same. Each crossing
# passes a two-flop synchronizer or is held stable by a four-phase
# handshake, and has no hold check, since the receiving edge has no fixed
# phase to the launching one.

# settings request into the core
set_max_delay -ignore_clock_latency 833.33 -from [unit_cells {u_settings_xfer.request*}] -to [unit_cells {u_settings_xfer.u_request_sync.meta*}]
set_false_path -hold -from [unit_cells {u_settings_xfer.request*}] -to [unit_cells {u_settings_xfer.u_request_sync.meta*}]
# settings holding registers, stable from before the request until the acknowledge returns
set_max_delay -ignore_clock_latency 833.33 -from [unit_cells {u_settings_xfer.hold_*}] -to [get_clocks clk]
set_false_path -hold -from [unit_cells {u_settings_xfer.hold_*}] -to [get_clocks clk]
# settings acknowledge back to the APB side
set_max_delay -ignore_clock_latency 4000 -from [unit_cells {u_settings_xfer.acknowledge*}] -to [unit_cells {u_settings_xfer.u_acknowledge_sync.meta*}]
set_false_path -hold -from [unit_cells {u_settings_xfer.acknowledge*}] -to [unit_cells {u_settings_xfer.u_acknowledge_sync.meta*}]

# status request into the core
set_max_delay -ignore_clock_latency 833.33 -from [unit_cells {u_status_xfer.request*}] -to [unit_cells {u_status_xfer.u_request_sync.meta*}]
set_false_path -hold -from [unit_cells {u_status_xfer.request*}] -to [unit_cells {u_status_xfer.u_request_sync.meta*}]
# status snapshot, stable from before the acknowledge until the request falls
set_max_delay -ignore_clock_latency 4000 -from [unit_cells {u_status_xfer.hold*}] -to [get_clocks apb_pclk]
set_false_path -hold -from [unit_cells {u_status_xfer.hold*}] -to [get_clocks apb_pclk]
# status acknowledge back to the APB side, bounded with the core reset below
# to 1 ns: the first snapshot after a core reset is valid only if the APB side
# sees the core out of reset before that acknowledge, and with the two paths
# within 1 ns of each other a status read waits at most 3 apb_pclk cycles
set_max_delay -ignore_clock_latency 1000 -from [unit_cells {u_status_xfer.acknowledge*}] -to [unit_cells {u_status_xfer.u_acknowledge_sync.meta*}]
set_false_path -hold -from [unit_cells {u_status_xfer.acknowledge*}] -to [unit_cells {u_status_xfer.u_acknowledge_sync.meta*}]

# error event requests to the APB side
set_max_delay -ignore_clock_latency 4000 -from [unit_cells {u_first_*_sync.request*}] -to [unit_cells {u_first_*_sync.u_request_sync.meta*}]
set_false_path -hold -from [unit_cells {u_first_*_sync.request*}] -to [unit_cells {u_first_*_sync.u_request_sync.meta*}]
# error event acknowledges back to the core
set_max_delay -ignore_clock_latency 833.33 -from [unit_cells {u_first_*_sync.acknowledge*}] -to [unit_cells {u_first_*_sync.u_acknowledge_sync.meta*}]
set_false_path -hold -from [unit_cells {u_first_*_sync.acknowledge*}] -to [unit_cells {u_first_*_sync.u_acknowledge_sync.meta*}]

# parity event requests to the APB side and acknowledges back, release 3.0
# alone: one crossing for each lane's SRAM, bounded as the error events
if {$::env(PARITY)} {
  for {set event 0} {$event < 16} {incr event} {
    set sync "g_parity\[$event\].u_parity_sync"
    set_max_delay -ignore_clock_latency 4000 -from [unit_cells $sync.request*] -to [unit_cells $sync.u_request_sync.meta*]
    set_false_path -hold -from [unit_cells $sync.request*] -to [unit_cells $sync.u_request_sync.meta*]
    set_max_delay -ignore_clock_latency 833.33 -from [unit_cells $sync.acknowledge*] -to [unit_cells $sync.u_acknowledge_sync.meta*]
    set_false_path -hold -from [unit_cells $sync.acknowledge*] -to [unit_cells $sync.u_acknowledge_sync.meta*]
  }
}

# core reset state seen by the APB registers, bounded with the status acknowledge
set_max_delay -ignore_clock_latency 1000 -from [unit_cells {core_rst_n*}] -to [unit_cells {u_apb_regs.u_core_up_sync.meta*}]
set_false_path -hold -from [unit_cells {core_rst_n*}] -to [unit_cells {u_apb_regs.u_core_up_sync.meta*}]
