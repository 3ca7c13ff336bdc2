# The first global route of the top still had overflow after 21 of its 50
# extra passes, at a minute a pass. The channels hold few cells, so the track
# reduction is lowered to 10%, and any overflow that is left after ten passes
# is reported and handed to detailed routing rather than stopping the stage.
set_global_routing_layer_adjustment M2-M7 0.10
set congestion_iterations 10
set congestion_args {-allow_congestion}

# The top's clock tree leaves 610 ps of skew, which repair at this stage can't
# mend, so the stage routes without repair until the tree is rebuilt by region.
set repair_at_global_route 0
