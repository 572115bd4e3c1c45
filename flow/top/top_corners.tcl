# SLOW AND FAST CORNERS
# read_top_corners PLATFORM BLOCK_VIEWS SDCS: the cells, the SRAM view and the
# lane's views (CORNER in BLOCK_VIEWS names the corner, empty for none) at SS
# and FF, both in one session, and the top's constraints with the routed tree's clocks.
proc read_top_corners {platform block_views sdcs} {
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
      foreach {group date} {INVBUF 220122 AO 211120 OA 211120 SIMPLE 211120 SEQ 220123} {
        read_liberty -corner $corner [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*] 0]
      }
    }
    read_liberty -corner $corner $platform/lib/NLDM/$::env(SRAM_MACRO).lib
    if {$block_views ne ""} {
      read_liberty -corner $corner [string map [list CORNER $corner] $block_views]
    }
  }
  set ::clock_tree_built 1
  foreach sdc $sdcs {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
}
