# SUPPLY LAYERS
# The extraction rules' values, in kohm/um as in the platform's own RC table.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# NOTCH
# The notch's placement blockage would reach the GDS as a marker shape, and
# the notch must stay empty on every layer, so it goes once the fill is in.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
