source [file join [file dirname [info script]] geometry.tcl]

# SPINE AND HUB ROWS
# Rows over the lanes, in the channels and in the notch are removed, so
# that the top's cells can only land in the spine and the hub.
set geometry [top_geometry::from_block]
set kept [top_geometry::keep_rows [top_geometry::row_bands $geometry]]
utl::info FLW 920 "$kept rows kept in the spine and hub"

# TAPS
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 0 \
  -halo_width_y 0
