# ============================================================================
# route_layers.tcl : routing layers and global route capacity
# ============================================================================

# Signals use M2 to M7. Clock nets above the leaves (the trunk from the
# southwest corner and the branches to the clock gates) use M6 and M7.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The stock reserve of a quarter of each layer's tracks left 551 gcell edges
# over capacity, all at the mouths of the SRAM channels on the south edge,
# where the detailed router met the demand with no violation. The reserve is
# kept at 5% below M6, and M6 and M7 (east-west over the SRAMs and the clock
# trunk) keep all their tracks.
set_global_routing_layer_adjustment M2-M5 0.05
set_global_routing_layer_adjustment M6-M7 0.0
