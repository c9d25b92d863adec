# GLOBAL ROUTE LAYERS
# Pin access crowds M2 and M3 under the standard cells, and the first detailed route left most of its violations
# there while M4 to M7 ran at a quarter of their tracks. These adjustments move the long routes up. They are set
# here and not in FASTROUTE_TCL, so that the placer does not read them.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15

# SLEW MARGIN
# In the first sign-off three clock-gate enable nets routed to 383.6 ps of slew against the 320 ps limit, 20% over,
# where the placement estimate had passed them. The repair after global routing keeps 25% below the limits.
set ::env(SLEW_MARGIN) 25
set ::env(CAP_MARGIN) 20
