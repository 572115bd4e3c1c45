# DATABASE AND PARASITICS
# The routed top with the sign-off's own extraction at SS and FF.
read_db $::env(RESET_DB)
set platform $::env(PLATFORM_DIR)
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {INVBUF 220122 AO 211120 OA 211120 SIMPLE 211120 SEQ 220123} {
      read_liberty -corner $corner [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*] 0]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib
  read_liberty -corner $corner [string map [list CORNER $corner] $::env(RESET_BLOCK_VIEWS)]
}
set ::clock_tree_built 1
foreach sdc $::env(RESET_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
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
