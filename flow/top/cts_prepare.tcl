# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um. The tree runs on M4 to M7,
# closest to M5 at 19 ohm/um.
set_wire_rc -clock -layer M5
