# PLACED TOP
# Lanes, the notch's blockage, and the cells of the spine and hub, without
# the supply grid, which would hide them.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(PICTURE_PNG)
