# LAYER RESERVE
# The spine's horizontal layers carry the lanes' buses to the hub. With the
# platform's reserve of 25% of the tracks, about 110 edges at the hub's west
# end end one or two tracks over it while their tracks are still free, so
# these layers keep 10% in reserve.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.10
