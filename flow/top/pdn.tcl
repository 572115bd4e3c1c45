# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# LANE FEED POINTS
# With the M7 straps on a free pitch the nearest V6 landed up to 7.5 um from
# a lane pin's middle, where the drop analysis loads it, and the 0.288 um
# pin between them held 9 to 17 mV of the 22 mV worst drop (run T4). The
# pairs now stand astride every lane's pin middle (top_geometry::m7_pairs).
source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
lassign [top_geometry::m7_pairs [top_geometry::from_block]] m7_pitch m7_centre m7_width m7_gap
set core_x [expr {double([[$block getCoreArea] xMin]) / $unit}]
# The offset places the centre line of a pair's first strap (VSS), and VDD
# follows one width and gap further east.
set m7_offset [expr {fmod($m7_centre - $core_x + $m7_pitch, $m7_pitch)}]
set m7_offset [expr {round($m7_offset * 1000) / 1000.0}]
utl::info FLW 971 "M7 straps: pitch $m7_pitch um, offset $m7_offset um"

# STANDARD CELL AND TOP GRID
# M5 and M6 straps stay in the spine and hub, since the lanes own those
# layers. M7 crosses the lanes to reach their M6 pins. M8 and M9 carry no
# signals, so they take the deck's widest strap (2 um) at its wide-metal
# spacing (1 um), a third of each layer for each net.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $top_geometry::m5_width -spacing $top_geometry::m5_gap \
  -pitch $top_geometry::m5_pitch -offset $top_geometry::m5_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_gap -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

# VIAS
# Vias above M6 get an explicit cut pitch: the generated arrays are too
# dense for the V6 and V8 spacing rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# LANES
# The lanes bring their supply out as M6 pins, which the M7 straps cross.
define_pdn_grid -name lanes -macro -cells $::env(LANE_DESIGN) -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
