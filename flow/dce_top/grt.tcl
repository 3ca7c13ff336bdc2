# The channels and the spine's logic strips hold few cells, so the track
# reduction is lowered to 10%. The top's first global routes overflowed on M5
# where its clock tree ran over the slices, which the tree by region ended.
set_global_routing_layer_adjustment M2-M7 0.10
