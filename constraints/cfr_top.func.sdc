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
# The two clocks come from unrelated sources. Their crossings are bounded one
# by one below, not grouped, so that every crossing keeps a delay limit.
create_clock -name clk -period 833.33 [named get_ports clk]
create_clock -name apb_pclk -period 4000 [named get_ports apb_pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk apb_pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk apb_pclk}]

# MODE
# Functional mode holds the scan enable and the test mode low.
set_case_analysis 0 [named get_ports {scan_en test_mode}]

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
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_pclk]

# input words
set word_inputs [named get_ports {sym_valid sym_first sym_data[*]}]
set_input_delay {*}$core -max 455 $word_inputs
set_input_delay {*}$core -min 0 $word_inputs
set_output_delay {*}$core -max 455 [named get_ports sym_ready]
set_output_delay {*}$core -min 0 [named get_ports sym_ready]

# output samples
set sample_outputs [named get_ports {out_valid out_first out_data[*]}]
set_output_delay {*}$core -max 320 $sample_outputs
set_output_delay {*}$core -min 0 $sample_outputs

# APB
set apb_inputs [named get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -max 1800 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [named get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 1800 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan chains
# The chains carry nothing in functional mode, and their pins sit across a
# lower lane from the nearest row, with 105 um of wire that cannot be
# buffered. They get 100 ps outside each way, as for a tester that
# registers them at its own edge, against the clock of their domain (chain
# 36 is the APB chain).
set core_chains {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_chains $chain
}
set core_chain_inputs [named get_ports [lmap chain $core_chains { string cat scan_in\[ $chain \] }]]
set core_chain_outputs [named get_ports [lmap chain $core_chains { string cat scan_out\[ $chain \] }]]
set_input_delay {*}$core -max 100 $core_chain_inputs
set_input_delay {*}$core -min 0 $core_chain_inputs
set_output_delay {*}$core -max 100 $core_chain_outputs
set_output_delay {*}$core -min 0 $core_chain_outputs
set_input_delay {*}$apb -max 100 [named get_ports {scan_in[36]}]
set_input_delay {*}$apb -min 0 [named get_ports {scan_in[36]}]
set_output_delay {*}$apb -max 100 [named get_ports {scan_out[36]}]
set_output_delay {*}$apb -min 0 [named get_ports {scan_out[36]}]
# The chains carry data only in shift mode, whose constraints give both ports
# 4 ns. In functional mode scan_en is held low, so every scan flip-flop loads
# its D input and no value on scan_in reaches a register, and nothing in the
# slice reads scan_out, which the tester samples only while scan_en is high.
# Here the ports keep their hold checks and lose the setup checks. The report
# of the placed layout checks both conditions on the netlist.
set_false_path -setup -from [named get_ports {scan_in[*]}]
set_false_path -setup -to [named get_ports {scan_out[*]}]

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

# RESETS
# rst_n and apb_presetn are asynchronous and reach only the asynchronous pins
# of their reset synchronizers, whose release is timed by the second stage.
# The assertion must arrive within one period of the clock each one resets,
# and no hold check applies to an asynchronous assertion.
set_max_delay -ignore_clock_latency 833.33 -from [named get_ports rst_n] -to [unit_cells {u_core_reset.u_stage*}]
set_false_path -hold -from [named get_ports rst_n] -to [unit_cells {u_core_reset.u_stage*}]
set_max_delay -ignore_clock_latency 4000 -from [named get_ports apb_presetn] -to [unit_cells {u_apb_reset.u_stage*}]
set_false_path -hold -from [named get_ports apb_presetn] -to [unit_cells {u_apb_reset.u_stage*}]

# CROSSINGS
# Each crossing between the APB registers and the core passes a two-flop
# synchronizer or is held stable by a four-phase handshake. Each is bounded
# by the period of the receiving clock, so that a request never overtakes the
# data it announces, and has no hold check, since the receiving edge has no
# fixed phase to the launching one.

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

# RESETS TO THE READY PORTS
# sym_ready and apb_pready are their ready registers gated by
# the reset pins themselves, so that no transfer completes while a reset is
# asserted, and the distributor's word register takes the same gated ready.
# The pins are asynchronous, so each of these paths is bounded as that of any
# asynchronous input and has no hold check. The bounds are the times that the
# specification states, each with the port's own budget: two clk periods from
# rst_n to the source's register, one to the word register, and 3 ns from
# apb_presetn to the master's register, which leaves 1.2 ns inside the slice.
set_max_delay -ignore_clock_latency 1666.67 -from [named get_ports rst_n] -to [named get_ports sym_ready]
set_false_path -hold -from [named get_ports rst_n] -to [named get_ports sym_ready]
set_max_delay -ignore_clock_latency 833.33 -from [named get_ports rst_n] -to [unit_cells {u_distributor.word_valid*}]
set_false_path -hold -from [named get_ports rst_n] -to [unit_cells {u_distributor.word_valid*}]
set_max_delay -ignore_clock_latency 3000 -from [named get_ports apb_presetn] -to [named get_ports apb_pready]
set_false_path -hold -from [named get_ports apb_presetn] -to [named get_ports apb_pready]
