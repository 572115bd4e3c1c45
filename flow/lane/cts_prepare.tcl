# SRAM CLOCK GATES
# Each SRAM is clocked through a clock gate of its own. The tree builder would
# take the gate's clock pin for a register and clock the SRAM one gate delay
# after the registers around it, which costs hold buffers on every SRAM input.
# The gates' clock pins are taken off the clock for the build and put back one
# level above the register leaves by cts_repair.tcl, in the same session.
set block [ord::get_db_block]
set ::lane_sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set gated_net [[$inst findITerm clk] getNet]
  if {$gated_net eq "NULL"} continue
  set gate NULL
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "NULL"} {
    utl::error FLW 912 "SRAM [$inst getName] is not clocked through a clock gate."
  }
  set pin [$gate findITerm CLK]
  set net [$pin getNet]
  lappend ::lane_sram_gates [list [$gate getName] [$net getName]]
  $pin disconnect
  puts "SRAM clock gate: [$gate getName]/CLK off [$net getName] for the tree build"
}

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um. The tree runs on M4 to M6,
# closest to M5 at 19 ohm/um.
set_wire_rc -clock -layer M5
