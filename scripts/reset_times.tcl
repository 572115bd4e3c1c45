# DATABASE AND PARASITICS
# The routed top with the sign-off's own extraction at SS and FF.
read_db $::env(RESET_DB)
source [file join [file dirname [info script]] .. flow top top_corners.tcl]
read_top_corners $::env(PLATFORM_DIR) $::env(RESET_BLOCK_VIEWS) $::env(RESET_SDC)
read_spef -corner slow $::env(RESET_PARASITICS)/SS.spef
read_spef -corner fast $::env(RESET_PARASITICS)/FF.spef

# TIMES FROM THE RESET PINS
# The arrival at each gated output and at the word register, from the pin
# switching at 0, and the slack against the constraints' bound.
set word [get_pins -of_objects [get_cells {u_distributor.word_valid*}] -filter "direction == input && name == D"]
foreach corner {slow fast} {
  foreach {from label to} [list rst_n sym_ready [get_ports sym_ready] rst_n word_register $word \
                              apb_presetn apb_pready [get_ports apb_pready]] {
    set paths [find_timing_paths -from [get_ports $from] -to $to -path_delay max -corner $corner]
    if {[llength $paths] != 1} {
      error "[llength $paths] paths from $from to $label at $corner"
    }
    set path [lindex $paths 0]
    puts [format "%s to %s at %s: %.1f ps, slack %.1f ps" $from $label $corner \
      [get_property $path arrival] [get_property $path slack]]
  }
}

# CROSSINGS AFTER A CORE RESET
# The core reset and the status acknowledge on their way to their first
# synchronizer stages at apb_pclk, against the constraints' bound, at SS.
foreach {label from to} {
  core_reset core_rst_n* u_apb_regs.u_core_up_sync.meta*
  status_acknowledge u_status_xfer.acknowledge* u_status_xfer.u_acknowledge_sync.meta*
} {
  set paths [find_timing_paths -from [unit_cells $from] -to [unit_cells $to] -path_delay max -corner slow]
  if {[llength $paths] != 1} {
    error "[llength $paths] paths of the $label crossing at slow"
  }
  puts [format "%s crossing at slow: slack %.1f ps" $label [get_property [lindex $paths 0] slack]]
}
