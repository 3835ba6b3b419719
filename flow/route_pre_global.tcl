# LAYER CAPACITY
# Cell pins and their vias crowd M2 and M3, which keep the platform's reserve
# of a quarter of their tracks. The upper layers carry long straight wires
# between few vias, so they keep less.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
