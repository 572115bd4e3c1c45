# SRAM CLOCK PINS
# The tree builder would put both SRAMs on a macro tree of their own, clocked
# well ahead of the registers, which costs hold buffers on every SRAM path.
# Their clock pins are taken off the clock for the build and put back on the
# register tree by cts_repair.tcl, in the same session.
set block [ord::get_db_block]
set ::lane_sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  lappend ::lane_sram_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
  puts "SRAM clock: [$inst getName]/clk off [$net getName] for the tree build"
}

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um. The tree runs on M4 to M6,
# closest to M5 at 19 ohm/um.
set_wire_rc -clock -layer M5
