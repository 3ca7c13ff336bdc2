# Global route found one track short in four tiles, on M2 by the tag macros and
# on M6 at the north edge, with 28% of all tracks used. The stock 25% track
# reduction is lowered to 15% on every layer.
set_global_routing_layer_adjustment M2-M6 0.15
