# LAYER ADJUSTMENTS
# An even quarter of every layer's tracks is kept back for the detailed router. Heavier cuts on
# M2 and M3 raised the peak beside the shaping table's pins over what the router can fill.
set_global_routing_layer_adjustment M2-M7 0.25
